Peak power and supply
=====================

Both peak workloads are measured on the final netlist with the sign-off
command's power and drop checks, at the typical corner in func mode. BIST is
the workload of the whole sign-off run, and the storm has a run of its own
(``make power-storm``). The project's supply check (checks/power_grid) judges
the static drop and current density of each at 1.25 times its own core-supply
power. The first runs below read the routed database of 7192144 (core 2479.68
um), and the final figures are those of the section "Both workloads on the
final chip".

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

The supply check above read the BIST run alone, on 7192144.

Core-supply power
-----------------

The sign-off command's power (``power_mw``) counts every instance, the IO
cells included. Its drop check leaves out the pads' own current and gives the
solver the power of every other instance, so the load on the core grid is the
sign-off power less the pad power (``pad_power_mw``). This is the core-supply
power. Most of the pad power is the output drivers' load on the IO supply.
The solver prints the total it was given (``Total power`` in ``ir/VDD.log``
and ``ir/VSS.log``), and the supply check refuses a run in which that total
differs from the core-supply power by more than 1%.

The solver takes each instance as a fixed current, its power over 1.2 V, into
a resistive grid fed from ideal sources on the supply pads' TopMetal2 shapes.
Every drop and every segment current is therefore proportional to the load,
and the check scales both by 1.25 to judge the grid at 1.25 times the
core-supply power.

Storm run
---------

The whole sign-off run keeps BIST, and the storm has a configuration of its
own, signoff/minorca_storm.toml. It includes the same limits file and
repeats only what the power and drop checks read from signoff/minorca.toml:
the design file, the routed database, the technology and cell LEF, the func
mode's SDC, the typical corner's pad library and the three SRAM sizes. Its
[power] table names the storm run (``test=workload``, as design.json lists
it) in func mode from 65 to 172 us, the window of the earlier storm runs in
which both links are busy. The corner is the typical one, the command's
default, as in the whole run.

A configuration that includes signoff/minorca.toml cannot set [power] again,
because the command refuses a key that an included file has set ("power.workload
is already set, to another value, by an included file"). The command's help
gives [vars] and ``-D`` for paths, and ``from_ns`` and ``to_ns`` take a number
or a figure's name, so the main configuration was left as it is. The cost of
the second file is that both must be kept in step by hand. The supply check
therefore compares the database hashes that both runs record in report.json,
and it refuses results from two different databases.

``make power-storm`` runs::

    signoff run signoff/minorca_storm.toml --only power,ir -j $(THREADS) --out build/signoff/minorca_storm

The run empties only its own folder.

Both workloads on the final chip
--------------------------------

These figures come from the release build, ``make signoff`` from an empty
build folder at 9a702dc (run record "Release 1.0"). BIST is the whole
sign-off run's own power and drop result, and the storm is ``make
power-storm`` on the same routed database (SHA-256 26005a34649f...).

===========================  ================  ================
figure                       BIST, 1 to 44 us  storm, 65 to 172
                                               us
===========================  ================  ================
power                        136.58 mW         174.27 mW
internal                     113.35 mW         109.98 mW
switching                    23.20 mW          64.26 mW
clock                        19.73 mW          22.09 mW
macros (SRAMs)               56.85 mW          33.64 mW
pads                         15.94 mW          67.41 mW
leakage                      0.026 mW          0.027 mW
core supply                  120.64 mW         106.85 mW
core supply at 1.25 times    150.80 mW         133.57 mW
drop at 1.0 times, VDD       6.04 mV           5.39 mV
drop at 1.0 times, VSS       6.25 mV           5.59 mV
===========================  ================  ================

``make check-power-grid`` passed on both, and printed for the storm::

    storm: test=workload, 65 to 172 us, mode func, corner typ_1p20V_25C (build/signoff/minorca_storm)
      power 174.27 mW, of which 67.41 mW in the pads; core supply 106.85 mW, judged at 1.25 times: 133.57 mW
      static drop, limit 24.0 mV (2% of 1.2 V)
        pass VDD: 6.74 mV (0.561%) at FILLER_76_3145 (1851.84, 631.26)
        pass VSS: 6.99 mV (0.583%) at FILLER_175_3617 (2078.4, 1005.48)

The tables give the drop and the worst current density of each class at
1.25 times each workload's core-supply power, with its place in um. Densities
are shares of the technology LEF's DC limit, against the bar of 70%. Via
arrays are judged per cut, averaged over the array.

.. list-table:: VDD at 1.25 times
   :header-rows: 1

   * - item
     - BIST
     - storm
   * - static drop (2% is 24 mV)
     - 7.55 mV (0.629%) at (1852, 631)
     - 6.74 mV (0.561%) at (1852, 631)
   * - Metal1 rail
     - 39.3% at (2795, 2385)
     - 39.9% at (2795, 2385)
   * - Metal5 strap
     - 6.0% at (383, 1730)
     - 7.9% at (2008, 2776)
   * - TopMetal1 strap and ring
     - 6.1% at (2802, 2301)
     - 6.1% at (2802, 2301)
   * - TopMetal2 strap and ring
     - 11.2% at (982, 327)
     - 8.8% at (982, 327)
   * - Via1 to Via4
     - 3.6% at (2803, 2385)
     - 3.7% at (2803, 2385)
   * - TopVia1
     - 8.5% at (385, 1730)
     - 8.2% at (2785, 2252)
   * - TopVia2
     - 10.3% at (326, 1625)
     - 8.6% at (326, 1625)
   * - via stack metal
     - 3.1% at (2847, 2199)
     - 2.9% at (2847, 2199)
   * - pad connections
     - 10.3% at (2842, 2227)
     - 9.8% at (2842, 2227)

.. list-table:: VSS at 1.25 times
   :header-rows: 1

   * - item
     - BIST
     - storm
   * - static drop (2% is 24 mV)
     - 7.81 mV (0.651%) at (1830, 627)
     - 6.99 mV (0.583%) at (2078, 1005)
   * - Metal1 rail
     - 33.7% at (341, 1686)
     - 28.6% at (341, 1686)
   * - Metal5 strap
     - 5.0% at (359, 1720)
     - 4.8% at (1078, 2785)
   * - TopMetal1 strap and ring
     - 7.5% at (1092, 330)
     - 6.1% at (1059, 2803)
   * - TopMetal2 strap and ring
     - 7.7% at (1131, 334)
     - 6.7% at (1131, 334)
   * - Via1 to Via4
     - 3.1% at (334, 1686)
     - 2.6% at (334, 1686)
   * - TopVia1
     - 7.9% at (2755, 2464)
     - 8.2% at (2755, 2464)
   * - TopVia2
     - 11.2% at (1091, 333)
     - 9.1% at (1058, 2796)
   * - via stack metal
     - 7.6% at (309, 1400)
     - 6.3% at (309, 1400)
   * - pad connections
     - 8.5% at (310, 1376)
     - 8.0% at (2820, 2406)

BIST drops more on both rails and is the worse workload. The storm draws 14 mW
less from the core supply, but it puts more of it into the heap SRAMs of the
top row, and its Metal5 straps over heap level 6 carry more than under BIST
(7.9% against 6.0%), as do its VDD Metal1 rails beside the east ring's via
stack and its VSS TopVia1 arrays over heap level 7. Every item of both lies
far below the bar, the worst a Metal1 rail beside the east ring's via stack
(39.9%), so the grid stays as sized in the floorplan chapter. The Metal1
shapes inside cells, which the check lists and does not judge, reach 47.8%
under BIST at a hold buffer beside the west ring.

The pictures show the static drop over the core at 1.25 times the BIST
power. This run drew them from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the whole sign-off run at the typical corner. Since
release 1.1 they are drawn from BIST at the fast corner, the deepest drop at
any corner (run record "Supply at three corners"). Each 10 um tile takes the colour of its worst cell pin, and the
SRAMs, whose own nodes are left out, the analog reserve and the net's pads are
drawn in outline or blue. ``make drop-pictures`` draws both from the worse
workload, which it finds itself.

.. image:: drop-vdd.png

.. image:: drop-vss.png

The drop is deepest south of the middle, in the trigger wait at about (1850,
630) um, more than 1 mm from the nearest supply pad, and least beside the
north pads and the west pad.

The steps took these times on the previous chip, with two threads. On the
release build, with eight, the storm's power check took 423 s and its drop
check 724 s.

===============================  ==================
step (2 threads)                 time
===============================  ==================
``make power-storm``             9 min 11 s (power
                                 350 s, ir 549 s)
supply shapes from the database  28 s
``make check-power-grid``        48 s
``make check-power-grid-bad``    3 min 21 s
``make drop-pictures``           8 s
===============================  ==================

``make check-power-grid-bad`` gives each workload in turn currents 20 times
the real ones, and then drops 10 times the real ones, beside the other
workload's real results. On the release build the check failed on all four,
as it must, with the other workload passing each time::

    power grid: FAIL: bist VDD Metal1 rail: 21575 over; ... bist VSS TopMetal2 strap: 85 over
    power grid: FAIL: bist drop on VDD; bist drop on VSS
    power grid: FAIL: storm VDD Metal1 rail: 22751 over; ... storm VSS TopMetal2 strap: 73 over
    power grid: FAIL: storm drop on VDD; storm drop on VSS

On the previous chip it also refused, with exit status 2, the storm results
of 3918cb9 beside that chip's BIST run (another database), a missing run
folder, and a report whose pad power was set to 0, whose core-supply power
then disagreed with the solver's.

Not checked
-----------

* Simultaneous switching of the output pads, and the IO supply (IOVDD and
  IOVSS), which the drop check does not analyse because they feed no logic
  cell or SRAM.
* The pad cells' own current, which the drop check leaves out, so the pad
  ring's rails and the pad connections carry only the core's current here.
* Dynamic drop. The solution is static, on activity averaged over each window
  and counted without cell delays, so glitch power is left out.
* Corners other than the typical one, and the temperature at which the LEF's
  DC limits apply.
* The storm's window, taken from the earlier storm runs and not chosen again
  on this chip.
* Cell and SRAM pins, whose densities are listed but not judged. Via
  currents are given to the nearest via within 10 um, as before.
