# revision 2 of the released chip: the lock-loss flags, by ECO on its routed database
include = ["signoff/minorca_eco1.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml"]
design = "eco/design.json"

[vars]
supply_corner = "typ_1p20V_25C"

[decks]
extra_rules = false

[files]
synth = "build/minorca_eco1/synth/minorca_chip.v"
odb = "build/minorca_eco1/flow/final.odb"
gds = "build/minorca_eco1/flow/final.gds"
