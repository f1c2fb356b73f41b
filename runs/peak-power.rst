Peak power and supply
=====================

Both peak workloads are to be measured on the final netlist with the sign-off
command's power and drop checks (``--only power,ir``), at the typical corner in
func mode, and the project's supply check (checks/power_grid) then judges drop
and current density at 1.25 times the worse. These runs read the routed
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

The storm (``test=workload``) was refused as a workload, because the run fails
its own rate bar on the final netlist as on the RTL (4.005 cycles a segment).
It has no power figure yet. A trace of the bench shows the input link busy from
50.6 to 172.5 us and the output from 64 to 187 us, so a window of about 65 to
172 us suits it once it passes.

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

Not run: the storm's power and drop, and both workloads on the frozen core of
0baa32a and later.
