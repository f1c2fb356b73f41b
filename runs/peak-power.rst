Peak power and supply
=====================

Both peak workloads are to be measured on the final netlist with the sign-off
command's power and drop checks (``--only power,ir``), at the typical corner in
func mode, and the project's supply check (checks/power_grid) then judges drop
and current density at 1.25 times the worse. The first runs read the routed
database of 7192144 (core 2479.68 um).

BIST on all eleven SRAMs
------------------------

The BIST run (``test=bist,seed=3``) spends about 5,200 core cycles in March C-
out of a 542 us simulation. Averaged over the whole run its power hides the
BIST, so the window is set to the BIST itself, from 1 to 44 us.

===================  ==========  ================
figure               whole run   1 to 44 us
===================  ==========  ================
power                89.86 mW    135.15 mW
internal             63.98 mW    111.65 mW
switching            25.86 mW    23.48 mW
clock                19.50 mW    19.17 mW
macros (SRAMs)       10.02 mW    56.85 mW
pads                 20.76 mW    15.92 mW
leakage              0.026 mW    0.025 mW
drop VDD             3.95 mV     5.60 mV (0.467%)
drop VSS             3.98 mV     5.73 mV (0.478%)
===================  ==========  ================

The sign-off command feeds each net at the TopMetal2 shapes of the six VDD and
six VSS bond pads, which are the real supply pads, so no sources are set.

Trigger storm
-------------

Once the storm passed its rate bar (3918cb9), both workloads were measured
again on the routed chip of 3918cb9 (core 2419.20 um), the storm over 65 to
172 us, where the input and output links are busy.

===================  ================  ================
figure               BIST, 1 to 44 us  storm, 65 to 172
                                       us
===================  ================  ================
power                136.85 mW         174.89 mW
internal             113.54 mW         110.40 mW
switching            23.28 mW          64.46 mW
clock                20.25 mW          22.55 mW
macros (SRAMs)       56.85 mW          33.64 mW
pads                 15.95 mW          67.43 mW
static drop, worst   6.22 mV (0.518%)  5.55 mV (0.462%)
===================  ================  ================

The storm draws more in all, but 67.4 mW of it is the output pads driving the
board's 10 pF, which the IO supply carries. On the core supply BIST draws more
and drops more, so the sign-off command's power and drop run stays on BIST.

Supply check at 1.25 times the BIST power
-----------------------------------------

======================  =========================  ==========================
item                    VDD                        VSS
======================  =========================  ==========================
static drop (2% is      7.00 mV, 0.584%            7.17 mV, 0.597%
24 mV)
Metal1 rail             49.0% at (2829, 2257)      34.7%
Metal5 strap            7.5%                       16.2% at (1078, 2816)
TopMetal1 strap         4.8%                       14.5% at (1075, 2820)
TopMetal2 strap, ring   11.3% at (980, 327)        8.1%
Via1 to Via4            4.5%                       3.5%
TopVia1                 10.6%                      22.3% at (1075, 2816)
TopVia2                 6.7%                       10.6%, pad strap array at
                                                   (1115, 333)
pad connections         10.0%                      8.4%
======================  =========================  ==========================

Current densities are given as shares of the technology LEF's DC limit, against
the bar of 70%. The worst is a Metal1 rail beside the east ring's via stack. The grid
meets both limits with wide margins, so it was left as sized in the floorplan
chapter. The solver's files give no via identity, so each via current is
given to the nearest via within 10 um and rows of single cuts are grouped into
one array, an approximation. Cell and SRAM pins are listed and not judged.
The check failed, as it must, on currents 20 times the real ones and on drops
10 times the real ones (``make check-power-grid-bad``).

The supply check above reads the BIST run on 7192144. On the frozen core it
runs after the whole sign-off run (make signoff).
