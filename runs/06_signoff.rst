Whole sign-off run of run Q
===========================

The first whole sign-off run took the routed layout of run Q (commit
4a0e85f, 1 lane, 116,396 placed cells) with the sign-off configuration of
that commit, on four cores. It ran for about two hours. Lines from its
report, in the order in which the checks ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  design       14 of 14 items passed, 55 s
    FAIL  structure    6 of 7 items passed, 56 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            desc_data[60], desc_data[61], desc_data[62], desc_data[63]
    PASS  placement    4 of 4 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 646 s
    PASS  grid         7 of 7 items passed, 663 s
    PASS  lvs          7 of 7 items passed, 747 s
    PASS  bench        15 of 15 items passed, 788 s
    PASS  coverage     3 of 3 items passed, 1087 s
    FAIL  rtl          5 of 6 items passed, 1325 s
            fail registers: 4 of 17386 registers' next states differ from the RTL: u_whitening.n0[0],
            u_whitening.n0[32], u_whitening.n1[0], u_whitening.n1[32]
    FAIL  crossings    1 of 2 items passed, 2944 s
            fail unlisted/func: 110 crossings with no [[crossing]] entry
    PASS  parasitics   3 of 3 items passed, 3394 s
    PASS  electrical   13 of 13 items passed, 3394 s
    PASS  slack        36 of 36 items passed, 3396 s
    PASS  corners      11 of 11 items passed, 3396 s
    PASS  power        4 of 4 items passed, 4126 s
    PASS  exceptions   3 of 3 items passed, 5081 s
    FAIL  constrained  18 of 19 items passed, 5081 s
            fail input_delay/shift: 15 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    PASS  clocks       16 of 16 items passed, 5082 s
    FAIL  sdc          19 of 21 items passed, 5082 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]]
            gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no
            [[timing.port]] gives output_ns
    PASS  macros       11 of 11 items passed, 5556 s
    FAIL  ir           0 of 2 items passed, 6641 s
            fail drop/VDD: 119.93 % (at most 3), 756 mV at u_channel_estimator.g_macro[2].u_int.u_macro
            fail drop/VSS: 91.191 % (at most 3), 575 mV at u_channel_estimator.g_macro[0].u_int.u_macro
    PASS  gatesim      22 of 22 items passed, 8018 s
    PASS  routing      6 of 6 items passed, 8243 s
    PASS  drc          3 of 3 items passed, 9330 s
            note: the deck ran on 178 of the die's 888 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 9469 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_lanes/min: 1 (at least 6)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iad: run once with --record, and commit it
    figures: ... synth_cells=99263 die_area_um2=84867 core_area_um2=82301 cell_area_um2=17050
             wire_length_um=9.7095e+05 power_mw=208.78 period_ns=0.6896 setup_slack_ns=0.005792
             hold_slack_ns=0.007887 ... re_cycles_512_ratio=1 re_cycles_32_ratio=1
    SIGNOFF FAIL iad (not signed off): 21 passed; failed: rtl, structure, crossings, ir, sdc,
             constrained, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

What each miss led to
---------------------

+-------------+------------------------------------------------------+---------------------------------+
| Check       | Cause                                                | Action                          |
+=============+======================================================+=================================+
| structure   | Descriptor bits 60 to 63 are reserved and unread     | Listed under ``[[allow]]``      |
+-------------+------------------------------------------------------+---------------------------------+
| rtl         | Synthesis gave bits 0 and 32 of the per-RE unit's    | Listed under ``[[retimed]]``;   |
|             | norm registers next-state functions that the         | the equivalence checker proves  |
|             | register-by-register comparison refuses              | the final netlist equal to the  |
|             |                                                      | RTL (exit 0, 52 s)              |
+-------------+------------------------------------------------------+---------------------------------+
| crossings   | No ``[[crossing]]`` entries yet                      | Five entries written from the   |
|             |                                                      | run's drafts; not run again     |
+-------------+------------------------------------------------------+---------------------------------+
| constrained | The shift SDC's pattern for ``scan_in[0]`` to        | The ports are named one by one  |
|             | ``scan_in[14]`` matched none of them                 |                                 |
+-------------+------------------------------------------------------+---------------------------------+
| sdc         | The functional SDC gives the scan ports zero budgets,| Open in ``signoff/pending``;    |
|             | which no locked port limit covers; without them      | the fix is to gate the scan     |
|             | check_setup finds them unconstrained                 | ports with ``scan_en``          |
+-------------+------------------------------------------------------+---------------------------------+
| goals       | One lane, below the locked range of 6 to 20          | Open in ``signoff/pending``     |
+-------------+------------------------------------------------------+---------------------------------+
| record      | No earlier whole run wrote ``runs/signoff.csv``      | Open; the next whole run takes  |
|             |                                                      | ``--record``                    |
+-------------+------------------------------------------------------+---------------------------------+
| ir          | No M6 straps over the rows, so four of every five    | Open in ``signoff/pending``;    |
|             | M7 straps reach a feed point only through the M1 and | M6 straps across the rows are   |
|             | M2 rails                                             | needed                          |
+-------------+------------------------------------------------------+---------------------------------+

Timing closed on sign-off's own extraction in both modes at SS, TT and FF
(worst setup slack +5.8 ps and worst hold slack +7.9 ps, as CI's routed
check reported on the same commit's layout), and the clock, electrical,
LVS, router, gate-level simulation and equivalence checks passed.

The run took about 2 hours 40 minutes on four cores; the gate-level runs
were slow at one lane, since the workload alone takes 1.26 million cycles.
The mutation check caught 28 of 30 mutants and 17 of 20 in control logic
with the bench of that commit. A separate run of the function
checks with the bench of commit 3515f52 caught 28 of 30 mutants and 20 of
20 in control logic.
