# revision 2 of the released chip: the lock-loss flags, by ECO on its routed database
include = ["signoff/minorca_eco1.limits.toml", "signoff/minorca_common.toml", "signoff/workload_bist.toml", "eco/frozen_except.toml"]
design = "eco/design.json"

# The layout extraction for LVS runs flat on one core for about an hour on
# these dies, at or over its default limit of 60 minutes, so every tool's
# time-out is doubled.
patience = 6

[vars]
supply_corner = "typ_1p20V_25C"

[decks]
extra_rules = false

[files]
synth = "build/minorca_eco1/synth/minorca_chip.v"
odb = "build/minorca_eco1/flow/final.odb"
gds = "build/minorca_eco1/flow/final.gds"

# The ECO starts from the released chip's routed database before fill, which the
# layout stage writes as DEF and make reads into the database format of sign-off.
[frozen]
start = "build/minorca_eco1/flow/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the old read multiplexer of response bits 15:0 and of the address hit flag, with the repair buffers and antenna diodes on its nets, and the new flag flops join leaves of the core_clk tree with room, whose buffers gain sinks"

# own targets of the ECO, from the plan in the ECO chapter
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 650

[[goal]]
figure = "nets_rerouted"
max = 2000
