include = ["signoff/minorca.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml"]

[vars]
supply_corner = "typ_1p20V_25C"

[files]
synth = "build/synth/minorca_chip.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
