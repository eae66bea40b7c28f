# jimma_scl ECO 1 sign-off configuration, the 1 GHz grade on the ECO layout
include = ["signoff/jimma_scl_eco1_1ghz.limits.toml", "signoff/jimma_scl_eco1_layout.toml"]
design = "design_eco1_1ghz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload,src_period_ns=2.222,cases=cases"

# own targets of the ECO against release 1.2 (run 19)
# The plan counts 10 to 15 cells a stage for the patch, so at most 45 cells
# are added, repair buffers included; the patch has 33. The check leaves fill
# out, so the 27 fill cells removed at the patch's sites and the 23 that refill
# them count in neither figure. No start cell may move, change size or go, and
# the router may take up the wires of no net but the 33 new ones and the 30
# whose pins changed.
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 63

# Slack may lose at most 5 ps against release 1.2 (setup at SS +62.3 ps,
# shift +319.1 ps, hold at SS +46.6 ps); hold at FF keeps the +13.8 ps target.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0573

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.3141

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0138

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0138

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0416

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0416

# Power on the workload at TT within 1% of release 1.2's 84.70 mW.
[[goal]]
figure = "power_mw"
min = 83.85
max = 85.55

# No cycle changes: the workload's cycle count and throughput equal release 1.2's.
[[goal]]
figure = "bench_cycles"
min = 869473
max = 869473

[[goal]]
figure = "bench_source_samples_per_cycle"
min = 0.8968
max = 0.8968

# project faults, planted in release 1.2's sources and carried into the copy
[[fault]]
name = "ready_network_extra_register"
patch = "tests/faults/ready_network_extra_register.patch"
build = "make eco1-copy"
fails = "bench:run/test=stalls,seed=1,src_period_ns=2.222,cases=cases"

[[fault]]
name = "beat_taken_twice"
patch = "tests/faults/beat_taken_twice.patch"
build = "make eco1-copy"
fails = "bench:run/test=stalls,seed=1,src_period_ns=2.222,cases=cases"

[[fault]]
name = "barrier_never_falls"
patch = "tests/faults/barrier_never_falls.patch"
build = "make eco1-copy"
fails = "bench:run/test=config,src_period_ns=2.222,cases=cases"

[[fault]]
name = "rendition_threshold_missing"
patch = "tests/faults/rendition_threshold_missing.patch"
build = "make eco1-copy"
fails = "bench:run/test=fill,src_period_ns=2.222,cases=cases"
