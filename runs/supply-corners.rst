Supply at three corners
=======================

Until d489926 the supply check read both peak workloads at the typical
corner only, which is the sign-off command's default for its power and ir
checks, while the requirements state their targets at the slow corner and
the current is highest at the fast corner. The sign-off configurations now
take the corner of the power run as a variable (``supply_corner``), which the
whole sign-off run sets to the typical corner, and ``make power-corners``
runs both workloads at the slow and fast corners. The check reads all six
runs and judges each drop against its own corner's supply.

The runs were made on the released chip rebuilt in the working build folder
from a8cdc56, whose routed timing equals the release build's in every mode
and corner, and all six read the same database. The typical BIST run, a
power and ir run of the whole configuration, gave the release record's
136.58 mW and 6.04 and 6.25 mV at 1.0 times, so the corner variable leaves
the typical run as it was. The power reports name the corner, and the solver
reads the corner's supply (1.08 V, 1.2 V, 1.32 V)::

    power grid: drop and worst density at 1.25 times the core-supply power
      workload  corner   supply  core       drop VDD          drop VSS          worst density
      bist      slow     1.08 V   123.23 mW 6.76 mV (0.626%)  7.01 mV (0.649%)  35.8% VDD Metal1 rail at (2795, 2385) followpin
      bist      typical  1.20 V   150.80 mW 7.55 mV (0.629%)  7.81 mV (0.651%)  39.3% VDD Metal1 rail at (2795, 2385) followpin
      bist      fast     1.32 V   193.81 mW 8.60 mV (0.651%)  8.92 mV (0.676%)  46.5% VDD Metal1 rail at (2795, 2385) followpin
      storm     slow     1.08 V   109.06 mW 6.07 mV (0.562%)  6.31 mV (0.584%)  36.4% VDD Metal1 rail at (2795, 2385) followpin
      storm     typical  1.20 V   133.57 mW 6.74 mV (0.561%)  6.99 mV (0.583%)  39.9% VDD Metal1 rail at (2795, 2385) followpin
      storm     fast     1.32 V   163.59 mW 7.49 mV (0.568%)  7.77 mV (0.589%)  44.7% VDD Metal1 rail at (2795, 2385) followpin
    power grid: worst drop: bist.fast VSS, 8.92 mV (0.676% of 1.32 V) at FILLER_75_3104 (1830, 627)
    power grid: worst density: bist.fast VDD Metal1 rail, 46.5% of the limit at (2795, 2385) followpin
    power grid: pass

As a share of the supply the drop hardly moves with the corner and is
deepest at the fast corner, where the cells draw the most. Current density
rises with the current, from 35.8% at the slow corner to 46.5% at the fast
one, on the same Metal1 rail beside the east ring's via stack. BIST at the
fast corner is therefore the worst case of both measures, and the drop
pictures are drawn for it. ``make check-power-grid-bad`` failed in all six
cases, each naming only the broken run (for example ``power grid: FAIL:
bist.slow drop on VDD; bist.slow drop on VSS``).

Not covered: the solver uses the kit's resistances at every corner, so the
metal's higher resistance at 125 C is left out, and current density is
judged against the LEF's DC limit as given, without a temperature factor.
Each pair of runs at two jobs took about 16 minutes.
