# The storm workload for the power and ir checks alone (make power-storm). An including
# file cannot set [power] again, so this repeats what those two checks read from
# minorca.toml, which it must follow: design, database, views, func mode, the typical
# corner's pad library and the SRAMs.
include = "signoff/minorca.limits.toml"
design = "design.json"

[files]
odb = "build/flow/final.odb"

[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# trigger storm while both links are busy
[power]
workload = "test=workload"
mode = "func"
from_ns = 65000
to_ns = 172000
