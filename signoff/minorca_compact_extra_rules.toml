# the kit's extra DRC rules on the release GDS, which the release deck leaves out
# over 10,000 cells; run alone with --only drc (make drc-extra)
include = ["signoff/minorca_compact.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml"]
design = "design.json"

# The extra rules run flat on one core: on the derivative they had not ended
# after 180 minutes at the default time-outs.
patience = 10

[vars]
supply_corner = "typ_1p20V_25C"

[decks]
extra_rules = true

[files]
synth = "build/minorca_compact/synth/minorca_chip.v"
odb = "build/minorca_compact/flow/final.odb"
gds = "build/minorca_compact/flow/final.gds"
