# BIST on all 11 SRAMs at once, the worse of the two peak workloads for the core supply
# on the final netlists. The corner is the typical one in the whole sign-off run, and
# the supply check also runs it at the slow and fast ones.
[power]
workload = "test=bist,seed=3"
mode = "func"
corner = "$supply_corner"
from_ns = 1000
to_ns = 44000
