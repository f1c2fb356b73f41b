include = ["signoff/minorca.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml"]
design = "design.json"

# The layout extraction for LVS runs flat on one core for about an hour on
# these dies, at or over its default limit of 60 minutes, so every tool's
# time-out is doubled.
patience = 6

[vars]
supply_corner = "typ_1p20V_25C"

# The kit's deck as at a release, which leaves out its extra rules over 10,000 cells.
# They run on one core and take over an hour on this die, so they run in a
# configuration of their own.
[decks]
extra_rules = false

[files]
synth = "build/synth/minorca_chip.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
