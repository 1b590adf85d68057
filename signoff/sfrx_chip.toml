# ---------------------------------------------------------------------------
# sfrx_chip.toml - sign-off configuration of the receiver chip
# ---------------------------------------------------------------------------
include = ["signoff/sfrx_chip.limits.toml", "signoff/sfrx_chip.sources.toml", "signoff/sfrx_chip.common.toml"]
design  = "design.json"
patience = 4

[vars]
chip          = "build/chip"
database      = "final"
activity      = "test=workload,seed=1"
activity_mode = "func"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# make handoff builds them from the final database, and make handoff-commit
# copies them into handoff/ with each closing run
[[rebuilt]]
committed = "handoff/sfrx_chip.pinout.csv"
built     = "build/handoff/sfrx_chip.pinout.csv"

[[rebuilt]]
committed = "handoff/sfrx_chip.pinout.rst"
built     = "build/handoff/sfrx_chip.pinout.rst"

[[rebuilt]]
committed = "handoff/sfrx_chip.lef"
built     = "build/handoff/sfrx_chip.lef"

[[rebuilt]]
committed = "handoff/sfrx_chip.slow.lib"
built     = "build/handoff/sfrx_chip.slow.lib"

[[rebuilt]]
committed = "handoff/sfrx_chip.typ.lib"
built     = "build/handoff/sfrx_chip.typ.lib"

[[rebuilt]]
committed = "handoff/sfrx_chip.fast.lib"
built     = "build/handoff/sfrx_chip.fast.lib"

[[rebuilt]]
committed = "handoff/sfrx_chip.func.sdc"
built     = "build/handoff/sfrx_chip.func.sdc"

[[rebuilt]]
committed = "handoff/sfrx_chip.shift.sdc"
built     = "build/handoff/sfrx_chip.shift.sdc"

[[rebuilt]]
committed = "handoff/sfrx_chip.bist.sdc"
built     = "build/handoff/sfrx_chip.bist.sdc"

[[rebuilt]]
committed = "handoff/sfrx_chip.em_sustained.rpt"
built     = "build/handoff/sfrx_chip.em_sustained.rpt"

[[rebuilt]]
committed = "handoff/sfrx_chip.em_bist.rpt"
built     = "build/handoff/sfrx_chip.em_bist.rpt"

[[rebuilt]]
committed = "handoff/sfrx_chip.clock_trunk.rpt"
built     = "build/handoff/sfrx_chip.clock_trunk.rpt"

[[rebuilt]]
committed = "handoff/sfrx_chip.ir.rpt"
built     = "build/handoff/sfrx_chip.ir.rpt"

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
