# the storm workload, for make power-storm
include = ["signoff/minorca.limits.toml", "signoff/minorca_common.toml", "signoff/workload_storm.toml"]

[vars]
supply_corner = "typ_1p20V_25C"

[files]
odb = "build/flow/final.odb"
