# the kit's extra DRC rules on revision 2's release GDS, which the release deck
# leaves out over 10,000 cells; run alone with --only drc (make drc-extra)
include = ["signoff/minorca_eco1.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml"]
design = "eco/design.json"

# The extra rules run flat on one core: on the derivative they had not ended
# after 180 minutes at the default time-outs.
patience = 10

[vars]
supply_corner = "typ_1p20V_25C"

[decks]
extra_rules = true

[files]
synth = "build/minorca_eco1/synth/minorca_chip.v"
odb = "build/minorca_eco1/flow/final.odb"
gds = "build/minorca_eco1/flow/final.gds"
