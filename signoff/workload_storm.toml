# trigger storm while both links are busy, for the power and ir checks alone
[power]
workload = "test=workload"
mode = "func"
corner = "$supply_corner"
from_ns = 65000
to_ns = 172000
