Power and the centred feed
==========================

Run V is the first layout with the macros' clock gates, the lanes' region,
the ECO order of run U and the M6 grid of Run 07 together (commit 33ee2fc
for the layout, 54d1afb for the feed points). It was built from an empty
build folder with ``make final`` on 8 threads, in 203 s from synthesis to
the GDS, and judged with ``signoff run --only power,ir -j 4``.

Routed timing
-------------

The flow's own routed reports (``make routed-gate``) read::

    routed_gate: func setup at SS and FF: worst 4.6 ps, total 0.0 ps, met
    routed_gate: func hold at SS and FF: worst 12.0 ps, total 0.0 ps, met
    routed_gate: shift hold at SS and FF: worst 11.9 ps, total 0.0 ps, met
    routed_gate: detailed routing left 0 violations

Power
-----

The power check reads 103.6 mW on the workload at SS, against 208.8 mW on
run Q. The power report (``scripts/power_report.py`` on this run's folder)
splits it::

    power_report: macros              27 instances    78.53 mW  75.8%
    power_report: registers        17334 instances    12.21 mW  11.8%
    power_report: clock network     1388 instances     7.87 mW   7.6%
    power_report: logic            95968 instances     4.96 mW   4.8%
    power_report: 12956 of 17334 registers (74.7%) lie behind a clock gate
    power_report: 27 of 27 macros lie behind a clock gate, clocked in 0.05% of the cycles on average

The macros' clock-pin power fell from 105 mW to 3.5 mW. The 75 mW that
remain are the specification's fixed active power of the macros, which
the check adds whatever the macros do. The unit gates of the channel and
covariance estimators (``u_estimator_gate``, ``u_covariance_gate``) stay
open in 99.9% of the workload's cycles. Why the estimation enable stays
high was not traced in this run. Their registers draw 1.9 mW each, so a
finer gate would save little against the macros' share.

Feed lattice
------------

Each rail's 50 um lattice began 25 um from the die's south-west corner, so
the east column of 256x64 macros lay about 30 um east of the last VDD
feed column. ``flow/ir_sources.py`` now centres the lattices on the die: a VSS
column and a row of both rails on the centre lines, the VDD columns 25 um
west of the VSS columns. VDD then has eight columns, 10.8 um from either
edge, and VSS seven, 31 and 33 um from the edges. The lattice is still the
specification's, 50 um per rail with VSS 25 um east of VDD, and
``scripts/ir_estimate.tcl`` lays the same points.

Results
-------

+-----------------------------+-----------------+-----------------+
| Figure                      | Commit 7e50b1e  | Run V           |
+=============================+=================+=================+
| Power on the workload       | 208.8 mW (Q)    | 103.6 mW        |
+-----------------------------+-----------------+-----------------+
| Drop on VDD                 | 92.6 mV (14.7%) | 14.3 mV (2.27%) |
+-----------------------------+-----------------+-----------------+
| Drop on VSS                 | 67.5 mV (10.7%) | 28.0 mV (4.45%) |
+-----------------------------+-----------------+-----------------+
| Feed points VDD / VSS       | 35 / 35         | 40 / 35         |
+-----------------------------+-----------------+-----------------+

The check's lines::

    OPEN  ir           1 of 2 items passed, 2093 s
            fail drop/VSS: 4.4498 % (at most 3), 28 mV at u_channel_estimator.g_macro[2].u_int.u_macro (356.68, 22.944)
    figures: power_mw=103.57

VDD meets 3%. VSS misses it at the east column of 256x64 macros, 23 um
east of the last VSS feed column, and reads 21 to 22 mV at the grid
store's west bank, which lies between two VSS columns 54 um apart. Binned
by 15 um of x, the worst VSS drop runs from 9 mV at the centre to 28 mV at
the east edge, while VDD stays between 6 and 14 mV everywhere.

What is left
------------

The VSS miss stays open in the pending list. Most of the current is the
fixed macro power, and it reaches the feed columns sideways on M6. A VSS
strap can widen only to 0.342 um before it meets the VDD rails' via pads,
and a second set of straps would take the M6 share (17.2%) past its 20%
budget. The power check took 22 minutes and the ir check 35, on four
CPUs.
