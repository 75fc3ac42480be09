Run 17: the gaps between stacked macros kept empty
==================================================

The specification (*Floorplan*) keeps every cell out of the 2.16 um gap
between two stacked macros, whose rows lie between two macros' grids. The
layout of release 2.0 (commit 25c23b7) did not: the floorplan laid a hard
placement blockage over each of the three gaps, and placement then removed
every blockage of the block, these three with the channels' density caps,
before legalization, repair, the clock trees and the routed ECO. The
floorplan check tested only the 0.54 um halos.

Commit 351083b removes only the blockages that carry a maximum density (the
channel caps). The gap blockages stay, and right after global placement
their taps and end caps are taken out and their rows cut, so that the
legalizer moves out the few cells that global placement left there and no
later stage can place a cell in a gap. The floorplan check now finds every
pair of macros one above the other at most eight rows apart and fails on
any instance in their gap; its self-test moves a buffer into a gap.

Before and after
----------------

The floorplan check of commit 351083b on the final layout of 25c23b7 (DEF
MD5 6f179c4d..., rebuilt in a checkout of e4ef328 with the same flow)
fails::

    check: FAIL clkbuf_leaf_15__030259_ (BUFx4f_ASAP7_75t_SL) lies in the gap between u_channel_estimator.g_macro\[0\].u_int.u_macro and u_channel_estimator.g_macro\[1\].u_int.u_macro at x 220.21 um, y 44.82 um
    check: FAIL clkbuf_2_1_0__030260_ (BUFx12f_ASAP7_75t_SL) lies in the gap between u_channel_estimator.g_macro\[2\].u_int.u_macro and u_channel_estimator.g_macro\[3\].u_int.u_macro at x 261.09 um, y 45.36 um
    check: FAIL rebuffer16948 (INVx5_ASAP7_75t_L) lies in the gap between u_channel_estimator.g_macro\[2\].u_int.u_macro and u_channel_estimator.g_macro\[3\].u_int.u_macro at x 276.86 um, y 44.82 um
    check: FAIL rebuffer17635 (INVx6_ASAP7_75t_L) lies in the gap between u_channel_estimator.g_macro\[2\].u_int.u_macro and u_channel_estimator.g_macro\[3\].u_int.u_macro at x 276.43 um, y 44.82 um
    check: FAIL rebuffer22739 (INVx6_ASAP7_75t_L) lies in the gap between u_channel_estimator.g_macro\[2\].u_int.u_macro and u_channel_estimator.g_macro\[3\].u_int.u_macro at x 276.43 um, y 45.09 um
    check: FAIL 1346 cells in the 3 gaps between stacked macros: 8 logic cells, 1338 taps, end caps and fill

On the layout of 351083b the same check passes (``check: ok   no cell in
the 3 gaps between stacked macros``) in both modes' runs, and its
self-test fails the spoiled placement for all four planted faults.

A first version cut the gaps' rows in the floorplan, before the taps were
placed (14,138 taps against 14,142). That changed the rows and taps that
global placement sees, and so the whole placement: the placement's setup
repair stopped at -61.2 ps on the enable of the per-RE unit's main clock
gate, which global placement had put 235 um from the centroid of its 2,179
registers, beside the core reset synchronizer; global routing read
-193.9 ps and the routed ECO ended at -26.6 ps (TNS -6.2 ns). It was not
kept. Cut after global placement, the rows leave global placement as it
was (final overflow 0.0943 in both).

Flow
----

The flow of commit 351083b in the main build, on 8 threads, against that
of 25c23b7 (run AD):

+---------------------------------+------------------+------------------+
| Figure                          | 25c23b7 (AD)     | 351083b (AE)     |
+=================================+==================+==================+
| Placement setup, ideal clocks   | +2.5 ps          | -8.1 ps          |
+---------------------------------+------------------+------------------+
| Clock tree, after repair        | -79.7 ps         | -80.0 ps         |
+---------------------------------+------------------+------------------+
| Global route setup, TNS         | -94.2 ps,        | -88.8 ps,        |
|                                 | -62.7 ns         | -67.0 ns         |
+---------------------------------+------------------+------------------+
| Routed ECO setup, hold          | +9.0 ps, +9.7 ps | +5.2 ps, +8.6 ps |
+---------------------------------+------------------+------------------+
| Router violations               | 0                | 0                |
+---------------------------------+------------------+------------------+
| SLVT share                      | 28.0%            | 33.5%            |
+---------------------------------+------------------+------------------+
| Standard cells, utilization     | 210,863, 63.0%   | 214,641, 63.3%   |
+---------------------------------+------------------+------------------+
| M6 and M7 grid share            | 19.4%, 26.4%     | 19.4%, 26.4%     |
+---------------------------------+------------------+------------------+

The routed ECO aims at 10 ps of setup margin and ended 4.8 ps short of it,
so the threshold recovery, which gives SLVT cells back to LVT only while
setup keeps 9 ps, swapped none, and the SLVT share stays at 33.5% against
the specification's 35%.

Sign-off
--------

``make signoff`` ran on a clean checkout of commit 351083b, with the flow's
stages of the main build of the same commit copied into its build folder
(their stamps go by content, so only the final picture and the hand-off
views were built again), on the machine's 15 cores: the ``signoff``
command with ``-j 10`` on 14 cores (``SIGNOFF_JOBS=10``), while the main
build ran the early checks, the layout checks and the project checks on
the fifteenth. The feed points in the configuration matched the layout's
M7 straps. The whole run with ``--record`` took 11,185 s (3 h 6 min; the
routing check ended last, at 11,138 s); memory was not logged. Its lines,
in the order in which its checks ended::

    signoff 1.6d: iad (block, asap7); logs in /var/cache/sr7-build/signoff/iad
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  size         2 of 2 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 158 s
    PASS  bench        16 of 16 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  placement    4 of 4 items passed, 2100 s
    PASS  mutants      2 of 2 items passed, 2197 s
    PASS  gatesim      24 of 24 items passed, 2652 s
    PASS  rtl          7 of 7 items passed, 3527 s
    PASS  drc          3 of 3 items passed, 3982 s
    PASS  grid         7 of 7 items passed, 4282 s
    PASS  power        4 of 4 items passed, 4726 s
    PASS  crossings    7 of 7 items passed, 4962 s
    PASS  lvs          7 of 7 items passed, 5416 s
    PASS  electrical   13 of 13 items passed, 6074 s
    PASS  parasitics   3 of 3 items passed, 6084 s
    PASS  slack        36 of 36 items passed, 6095 s
    PASS  corners      11 of 11 items passed, 6096 s
    PASS  exceptions   3 of 3 items passed, 9509 s
    PASS  constrained  19 of 19 items passed, 9511 s
    PASS  clocks       16 of 16 items passed, 9511 s
    PASS  sdc          21 of 21 items passed, 9511 s
    PASS  macros       11 of 11 items passed, 9514 s
    PASS  ir           2 of 2 items passed, 9907 s
    PASS  routing      6 of 6 items passed, 11138 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against those of release 2.0 (Run 16):

+---------------------------------+-----------------------+-----------------------+
| Figure                          | 25c23b7 (Run 16)      | 351083b               |
+=================================+=======================+=======================+
| Setup slack, worst, SS          | +13.9 ps              | +10.8 ps              |
+---------------------------------+-----------------------+-----------------------+
| Hold slack, worst, FF           | +9.2 ps               | +8.0 ps               |
+---------------------------------+-----------------------+-----------------------+
| Port-register skew, functional, | 10.7 ps               | 7.0 ps                |
| SS, ``clk_core``                |                       |                       |
+---------------------------------+-----------------------+-----------------------+
| Worst slew, SS and FF           | 299 ps, 303 ps        | 305 ps, 309 ps        |
+---------------------------------+-----------------------+-----------------------+
| Power on the workload           | 146.9 mW              | 148.1 mW              |
+---------------------------------+-----------------------+-----------------------+
| Static drop, VDD                | 17.0 mV (2.69%)       | 17.8 mV (2.83%), at   |
|                                 |                       | a clock buffer at the |
|                                 |                       | east edge (403.8,     |
|                                 |                       | 157.4 um)             |
+---------------------------------+-----------------------+-----------------------+
| Static drop, VSS                | 16.8 mV (2.67%)       | 17.3 mV (2.74%), at   |
|                                 |                       | (283.0, 151.7 um) in  |
|                                 |                       | the lanes             |
+---------------------------------+-----------------------+-----------------------+
| Wire length                     | 1.524 m               | 1.531 m               |
+---------------------------------+-----------------------+-----------------------+
| Coverage, lines and branches    | 99.5%, 99.3%          | 99.5%, 99.3%          |
+---------------------------------+-----------------------+-----------------------+
| Mutants, all and control        | 27 of 30, 18 of 20    | 27 of 30, 18 of 20    |
+---------------------------------+-----------------------+-----------------------+

Neither worst point of the static drop lies at the gaps. Both rails read
more drop than in release 2.0 (0.8 and 0.5 mV). The new layout has 3,778
more standard cells and a higher SLVT share, and the worst points moved
with the placement; no run separates these causes.

``runs/signoff.csv`` is committed from this run.

Project checks
--------------

In the main build, on the same layout, on one core beside the whole run:
``check`` (both modes), ``check-selftest``, ``early`` (sign-off's early
checks on the placed design with its clock trees, SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passed), ``routed-gate``,
``layout-checks``, ``stitch-selftest``, ``views`` (252 s),
``views-check`` (924 s), ``pin-table-check``, ``scan-sim``, ``reset-x``
and ``equiv`` (277 s) passed. The layout checks read SLVT 33.47%, M6
19.38% and M7 26.43% of the tracks, nothing above M7 in the DEF or the GDS,
utilization 63.29% (214,641 standard cells), ``clk_core`` skew 36.3 ps at
SS (33.2 ps among the registers alone, insertion delay 331.7 ps on
average). The pin table did not change.

``make signoff`` then ran the same checks after its whole run:
``check`` (653 s), ``check-selftest`` (307 s), ``stitch-selftest`` (4 s),
``layout-checks`` (668 s), ``layout-checks-selftest`` (742 s),
``views-check`` (868 s), ``views-check-selftest`` (21 s),
``pin-table-check`` (7 s), ``pin-table-selftest`` (22 s), ``scan-sim``
(13 s), ``scan-sim-selftest`` (41 s), ``reset-x`` (2 s),
``reset-x-selftest`` (2 s), ``equiv`` (180 s) and ``equiv-selftest``
(1,147 s) passed. It ended with ``signoff: failed: none``.

The release bars (``signoff run --release``) need a run of their own after
the record and were not run on this layout. ``make ci`` was not run on it;
its steps that the change touches (the flow, ``check``,
``check-selftest``, ``early``, ``routed-gate`` and ``equiv``) passed in
the main build as listed above.
