include = ["signoff/minorca_compact.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml"]

[vars]
supply_corner = "typ_1p20V_25C"

[files]
synth = "build/minorca_compact/synth/minorca_chip.v"
odb = "build/minorca_compact/flow/final.odb"
gds = "build/minorca_compact/flow/final.gds"
