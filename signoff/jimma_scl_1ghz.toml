# jimma_scl sign-off configuration, the 1 GHz grade of the same layout
include = ["signoff/jimma_scl_1ghz.limits.toml", "signoff/jimma_scl_layout.toml"]
design = "design_1ghz.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload,src_period_ns=2.222"

# release 1.4's own targets: a new base layout with spare cells, against
# release 1.3 (run 22)

# Setup at SS keeps 5% of the 1 GHz period; release 1.3 had +62.2 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.05

# Hold at FF keeps 10 ps in both modes, as in every release since 1.0.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Power on the workload at TT at most 2% above release 1.3's, since the clock
# tree and hold repair are built anew.
[[goal]]
figure = "power_mw"
max = 86.4

# Routed wire at most 2% above release 1.3's 451,440 um.
[[goal]]
figure = "wire_length_um"
max = 460468

# The workload's cycle count and throughput equal release 1.3's at 1 GHz.
[[goal]]
figure = "bench_cycles"
min = 869473
max = 869473

[[goal]]
figure = "bench_source_samples_per_cycle"
min = 0.8968
max = 0.8968

# project faults
[[fault]]
name = "ready_network_extra_register"
patch = "tests/faults/ready_network_extra_register.patch"
fails = "bench:run/test=stalls,seed=1,src_period_ns=2.222"

[[fault]]
name = "beat_taken_twice"
patch = "tests/faults/beat_taken_twice.patch"
fails = "bench:run/test=stalls,seed=1,src_period_ns=2.222"

[[fault]]
name = "barrier_never_falls"
patch = "tests/faults/barrier_never_falls.patch"
fails = "bench:run/test=config,src_period_ns=2.222"

[[fault]]
name = "rendition_threshold_missing"
patch = "tests/faults/rendition_threshold_missing.patch"
fails = "bench:run/test=fill,src_period_ns=2.222"

