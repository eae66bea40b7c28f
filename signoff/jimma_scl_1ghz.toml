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

