# ---------------------------------------------------------------------------
# sfrx_chip_c10.toml - sign-off configuration of the ten-channel derivative
# ---------------------------------------------------------------------------
include = ["signoff/sfrx_chip_c10.limits.toml", "signoff/sfrx_chip_c10.sources.toml", "signoff/sfrx_chip.common.toml"]
design  = "design_c10.json"
patience = 4

[vars]
chip          = "build/chip_c10"
database      = "final"
activity      = "test=workload,seed=1"
activity_mode = "func"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# make handoff builds them from the final database, and make handoff-commit
# copies them into handoff/c10/ with each closing run
[[rebuilt]]
committed = "handoff/c10/sfrx_chip.pinout.csv"
built     = "build/handoff_c10/sfrx_chip.pinout.csv"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.pinout.rst"
built     = "build/handoff_c10/sfrx_chip.pinout.rst"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.lef"
built     = "build/handoff_c10/sfrx_chip.lef"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.slow.lib"
built     = "build/handoff_c10/sfrx_chip.slow.lib"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.typ.lib"
built     = "build/handoff_c10/sfrx_chip.typ.lib"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.fast.lib"
built     = "build/handoff_c10/sfrx_chip.fast.lib"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.func.sdc"
built     = "build/handoff_c10/sfrx_chip.func.sdc"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.shift.sdc"
built     = "build/handoff_c10/sfrx_chip.shift.sdc"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.bist.sdc"
built     = "build/handoff_c10/sfrx_chip.bist.sdc"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.em_sustained.rpt"
built     = "build/handoff_c10/sfrx_chip.em_sustained.rpt"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.em_bist.rpt"
built     = "build/handoff_c10/sfrx_chip.em_bist.rpt"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.clock_trunk.rpt"
built     = "build/handoff_c10/sfrx_chip.clock_trunk.rpt"

[[rebuilt]]
committed = "handoff/c10/sfrx_chip.ir.rpt"
built     = "build/handoff_c10/sfrx_chip.ir.rpt"

# ---------------------------------------------------------------------------
# Faults special to this design
# ---------------------------------------------------------------------------
# A drain that loses host cycles at each frame change must fail the workload
# run (design review R6)
[[fault]]
patch = "tests/faults/slow_drain.patch"
fails = "bench:run/test=workload,seed=1"

# A frame that takes a boundary ahead of a waiting broadcast must fail the
# scheduler run (Goji-SFRX Interface Specification, section 5.4)
[[fault]]
patch = "tests/faults/bcast_behind_frame.patch"
fails = "bench:run/test=scheduler,seed=9"

# A stop synchronizer whose reset state reads as not stopped must fail the
# host_stop run, which starts under host_stop (Goji-SFRX Integration Notes,
# section 6)
[[fault]]
patch = "tests/faults/stop_reset_clear.patch"
fails = "bench:run/test=host_stop,seed=6"

# Frames queued behind host_stop after a march must drain whole and in order
# from the cleared boundary queues, so a queue read index that the march's
# clear sets wrong must fail the bist run (Goji-SFRX Interface Specification,
# sections 5.2 and 8.3)
[[fault]]
patch = "tests/faults/queue_read_reset_ones.patch"
fails = "bench:run/test=bist,seed=8"

# ---------------------------------------------------------------------------
# Faults of the ten-channel checks
# ---------------------------------------------------------------------------
# Each breaks one register or output field of channels 8 and 9 only, so the
# runs that read them must fail at ten channels
[[fault]]
patch = "tests/faults/id_count.patch"
fails = "bench:run/test=registers,seed=7"

[[fault]]
patch = "tests/faults/enable_reset.patch"
fails = "bench:run/test=registers,seed=7"

[[fault]]
patch = "tests/faults/bist_fail_high.patch"
fails = "bench:run/test=bist,seed=8"

[[fault]]
patch = "tests/faults/host_chan_high.patch"
fails = "bench:run/test=registers,seed=7"
