# ---------------------------------------------------------------------------
# sfrx_chip.common.toml - sign-off settings shared by every channel count
# ---------------------------------------------------------------------------

# The flow's build folder and database are variables, so that a saved run
# can be judged again (-D chip=build/r07), and the flow can take sign-off's
# extraction of the routed database for its ECO (-D database=8_route)
[files]
synth = "$chip/1_synth.v"
odb   = "$chip/$database.odb"
gds   = "$chip/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sfrx_chip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfrx_chip.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sfrx_chip.bist.sdc"]

# ---------------------------------------------------------------------------
# Corners: pad ring timing views beside the core library
# ---------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Ports beyond the specification's table
# ---------------------------------------------------------------------------
# The forwarded clock drives the same 10 pF board trace as the host bus
[[timing.port]]
name    = "host_clk"
modes   = ["func", "bist"]
load_ff = 10000

# The specification gives spi_miso no load; the board's 10 pF is taken for it too
[[timing.port]]
name    = "spi_miso"
modes   = ["func", "bist"]
load_ff = 10000

# Scan shift: tester budgets at 20 MHz, strobed as in functional mode
[[timing.port]]
name     = "lane_*"
modes    = ["shift"]
input_ns = [0.8, 4.5]

[[timing.port]]
name     = "spi_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff  = 10000

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
load_ff   = 10000

# ---------------------------------------------------------------------------
# Output pads: the 10 pF board load lies beyond the pad's Liberty limits but
# inside its delay tables
# ---------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["gen_pad_host_*.u_pad.gen_16ma.u_cell/pad", "u_pad_host_*.gen_16ma.u_cell/pad", "u_pad_spi_miso.gen_4ma.u_cell/pad"]
reason = "board load of 10 pF on the output pads; the pad's tables reach 30 pF"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The chains share lane_data[7:0] and host_data[7:0], so no port is added.
# With both test pins low the scan-out multiplexers pass the host data, and
# every port is compared.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chain wiring and the scan-out multiplexers in front of host_data[7:0] are added after synthesis, and both test pins are 0 in normal operation"

# The chain that ends on the falling-edge host_clk divider reaches its scan
# output through a latch that is open while core_clk is high, so that the
# output changes on the rising edge like every other chain's
[[allow]]
what   = "latch"
names  = ["scan_out_lockup_*"]
reason = "lockup latch between the falling-edge divider at the end of its chain and the scan-out multiplexer; in normal operation test_mode deselects it"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Lane FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane_fifo.write_gray_q*", "u_core.u_lane_fifo.write_pointer_q[3]*"]
reason = "FIFO write pointer, Gray coded, into two core_clk stages. Synthesis merges the Gray MSB with the binary one, which is the same bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane_fifo.read_gray_q*"]
reason = "FIFO read pointer, Gray coded, into two lane_clk stages"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_lane_fifo.storage_q*"]
reason = "an entry is read only after the synchronized write pointer has passed it, and is not written again until the read pointer has come back"

# Lane status
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane_capture.aligned_q*"]
reason = "LANE_ALIGNED is a level that changes once after each lane reset"

# SPI request and answer handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.request_toggle_q*"]
reason = "request toggle, one change per access"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.hold_write_q*", "u_core.u_spi_slave.hold_addr_q*", "u_core.u_spi_slave.hold_data_q*"]
reason = "held from the toggle change until the next frame's edge 16, at least 850 ns, and captured only on the synchronized toggle edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.answer_toggle_q*"]
reason = "answer toggle, one change per access"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.answer_data_q*"]
reason = "written with the answer toggle and loaded into the SPI shift register only once the synchronized toggle matches the request"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from   = ["host_stop"]
reason = "asynchronous host input, two core_clk stages"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.lane_reset_q*"]
modes  = ["func", "bist"]
reason = "chip reset and the lane reset request, each released through a two-stage reset synchronizer in every domain"

# Scan passes rst_n straight to every register, so that the tester controls
# the reset while it shifts and captures
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds rst_n steady while it shifts"

# ---------------------------------------------------------------------------
# Power and IR drop
# ---------------------------------------------------------------------------
# The sustained run's measurement window gives the activity. The BIST draws
# more in the SRAMs, so its march is measured as a variant of its own:
#   signoff run signoff/sfrx_chip.toml --only power,ir \
#     -D activity=test=bist,seed=8 -D activity_mode=bist \
#     --out build/signoff/sfrx_chip-bist
# and in the same way for the derivative's configuration and folder.
# The bist run must print the same window figures around its full march.
[power]
workload = "$activity"
mode     = "$activity_mode"
from_ns  = "window_from_ns"
to_ns    = "window_to_ns"

# Feed points: one for each core supply pad, where the pad's own strap to the
# core ring meets its rail. scripts/power_sources.tcl writes them from the
# routed database into the included sources file before each sign-off run.
