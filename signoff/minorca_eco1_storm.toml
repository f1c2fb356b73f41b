# the storm workload, for make power-storm
include = ["signoff/minorca_eco1.limits.toml", "signoff/minorca_common.toml", "signoff/workload_storm.toml"]
design = "eco/design.json"

[vars]
supply_corner = "typ_1p20V_25C"

[decks]
extra_rules = false

[files]
odb = "build/minorca_eco1/flow/final.odb"
