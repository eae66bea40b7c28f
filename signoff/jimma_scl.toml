# jimma_scl sign-off configuration, the 900 MHz grade
include = ["signoff/jimma_scl.limits.toml", "signoff/jimma_scl_layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# project faults
[[fault]]
name = "ready_network_extra_register"
patch = "tests/faults/ready_network_extra_register.patch"
fails = "bench:run/test=stalls,seed=1"

[[fault]]
name = "beat_taken_twice"
patch = "tests/faults/beat_taken_twice.patch"
fails = "bench:run/test=stalls,seed=1"

[[fault]]
name = "barrier_never_falls"
patch = "tests/faults/barrier_never_falls.patch"
fails = "bench:run/test=config"

[[fault]]
name = "rendition_threshold_missing"
patch = "tests/faults/rendition_threshold_missing.patch"
fails = "bench:run/test=fill"

