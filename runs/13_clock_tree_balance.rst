Run 13: the core tree evened out after the macros' gates are hung
=================================================================

The whole sign-off run of commit f848a73 (Run 12: the detection-quality RTL
on the layout) failed one check, and the project's clock check failed with
it::

    FAIL  clocks       port skew/func/SS: 40.5 ps from the mean arrival of the port registers
            (u_channel_estimator.int_cap01[15], the last flop of chain 3; limit 34.5 ps)
    clock_tree: SS clk_core: skew among the registers alone 72.3 ps
    clock_tree: FAIL clk_core skew 75.4 ps at SS (limit 60 ps)

Cause
-----

An arrival report of each ``clk_core`` sink on the routed block of f848a73
(sign-off's parasitics, slow corner, derates off), grouped by the first
clock gate above each sink, put the whole late tail under one gate: the
channel estimator's top gate ``u_estimator_gate`` (1,811 registers, 266 to
329 ps, and the macros behind their own gates, up to 332 ps), while the
mean of all 18,305 sinks was 270.7 ps. Inside that gated branch one
sub-branch toward the east half ran through weak buffers over long wires::

    clkbuf_3_1_0 (BUFx5)   137 -> 165 ps
    clkbuf_4_2_0 (BUFx12f) 168 -> 189 ps
    clkbuf_5_4_0 (BUFx3)   194 -> 246 ps, five loads over 112 um
    clkbuf_6_4   (BUFx6f)  252 -> 288 ps, six loads over 107 um
    macro gates  (ICGx4)   262 -> 328 ps

The tree builder balances each gated branch as one sink of the tree above
it, so the spread inside the branch, which grew with the estimator's
rounds of shared DMRS symbols, stays. The chains are stitched by location,
and chains 0, 1, 3 and 4 begin or end on registers of this branch beside
the scan ports, which is why the port-register skew failed with it.

A first trial sized up, round by round, every buffer whose sinks all
arrived after the mean: the late tail moved, but the grid store's capture
branch, sized to BUFx24 at each level, came out later than before (latest
sink 376.5 ps before, 356.9 ps after six rounds, derate included), since
the larger inputs load the buffers above. It was not kept.

Fix
---

The tree stage now evens out the built trees once the macros' gates are
hung on them, with the layout tool's own tree repair (``tools/tree_repair.tcl``,
a bound of 12 ps and at most six rounds; ``FLOW_TREE_SKEW`` and
``FLOW_TREE_ROUNDS`` in the Makefile), before setup and hold repair. The
repair judges each round by skew and slack and keeps it clock by clock;
three rounds were kept. The stage reports the arrivals before and after
(``flow/clock_report.tcl``; placement parasitics, late derate included)::

    cts: clk_core: 18305 sinks, mean arrival 319.0 ps, earliest 302.7 ps, latest 376.5 ps
    cts: clk_core: 18305 sinks, mean arrival 321.8 ps, earliest 311.0 ps, latest 339.2 ps

Before and after
----------------

The project's clock check on the final layout (``make check-clock-tree``,
its own extraction, derates off), before on commit f848a73 and after on
the working tree that became the commit of this record, with the same
netlist, placement and scan chains:

+--------------------------------------+----------------+----------------+
| Figure                               | f848a73        | after          |
+======================================+================+================+
| clk_core skew at SS                  | 75.4 ps (FAIL) | 36.8 ps (PASS) |
+--------------------------------------+----------------+----------------+
| clk_core skew at SS, registers alone | 72.3 ps        | 36.8 ps        |
+--------------------------------------+----------------+----------------+
| mean, latest insertion delay at SS   | 270.8, 331.6   | 272.1, 295.0   |
+--------------------------------------+----------------+----------------+
| clk_core skew at FF, registers alone | 40.7 ps        | 24.6 ps        |
+--------------------------------------+----------------+----------------+
| flow's setup at SS after the ECO     | +11.1 ps       | +10.2 ps       |
+--------------------------------------+----------------+----------------+
| flow's hold after the ECO            | +11.8 ps       | +11.1 ps       |
+--------------------------------------+----------------+----------------+

The final DEF is the same at two runs of the flow from the same scripts
(8 threads, md5 8363c10b...).

Sign-off's clocks check
-----------------------

``signoff run --only clocks`` on this layout passes every item but the
pending row, which it asks to remove::

    port_skew/func/SS/clk_core  pass  0.011161 ns (at most 0.03448),
        u_channel_estimator.int_cap01[25]$_DFF_P_/CLK at 0.2847, mean 0.2736;
        0 of 389 port registers over
    fail pending/*: nothing fails under the pending row iad:clocks: remove the row

The port-register skew of the functional mode at SS falls from 40.5 ps to
11.2 ps (10.3 ps at FF, 8.6 ps at TT). The ``clock_skew`` and
``iad:clocks`` rows are dropped from the pending list.

Whole run of 275a664
--------------------

``make signoff`` from a clean checkout of commit 275a664 with an empty build
folder (the flow on 8 threads, ``signoff`` with ``-j 6``, 7,080 s) built the
same layout (final DEF MD5 8363c10b...) and wrote ``runs/signoff.csv``::

    figures: bench_lanes=1 bench_re_cycles_512=512 bench_cycles=1.2561e+06 bench_re_cycles_32=32
            synth_cells=1.0389e+05 die_area_um2=84867 core_area_um2=82301 cell_area_um2=17977
            wire_length_um=1.035e+06 power_mw=103.82 period_ns=0.6896 setup_slack_ns=0.015084
            hold_slack_ns=0.007925 timed_endpoints=81546 exceptions=12 excepted_endpoints=226
            max_delays_ns=0.6896 re_cycles_512_ratio=1 re_cycles_32_ratio=1
    SIGNOFF OPEN iad (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

    PASS  clocks       16 of 16 items passed, 5497 s
    PASS  slack        36 of 36 items passed, 3029 s
    OPEN  ir           1 of 2 items passed, 5102 s
            fail drop/VSS: 4.4046 % (at most 3), 27.7 mV at u_channel_estimator.g_macro[2].u_int.u_macro (356.68, 22.944)
    PASS  mutants      2 of 2 items passed, 7063 s
            note: survivor 12 (all), survivors 90, 102 and 105 (control)

Every check passed but the static drop on VSS, which is on the pending list:
lock, size, structure, design, crossings, placement, equivalence, coverage,
bench (15 of 15), power, LVS, electrical, parasitics, slack, corners, grid,
macros, RTL, exceptions, constrained, clocks, SDC, gate-level simulation (22
of 22), routing, DRC (178 of 888 windows), mutants (29 of 30, 17 of 20
control) and goals. Setup at SS is +15.1 ps on the descriptor port's path
into its queue's clock gate, the worst hold +7.9 ps (shift mode at FF,
``desc_data[56]`` into the descriptor queue's port register), and VDD reads 14.3 mV
(2.27%). The flow's own routed timing read +10.2 ps of setup and +11.1 ps of
hold with no router violation, on 122,170 standard cells (63.2%
utilization).

The project's checks under the same ``make signoff`` passed after the whole
run: check, check-selftest, stitch-selftest, layout-checks (SLVT 24.5%,
M6 17.2% and M7 26.3% of the tracks, utilization 63.2%, ``clk_core`` skew
36.8 ps), layout-checks-selftest, views-check, views-check-selftest,
pin-table-check (the pin table unchanged), pin-table-selftest, scan-sim,
scan-sim-selftest, reset-x, reset-x-selftest, equiv and equiv-selftest.
``make signoff`` took 2 h 46 min and listed as failed only the command,
whose verdict is OPEN rather than PASS.

+-------------------------------+----------------+----------------+
| Figure                        | f848a73        | 275a664        |
+===============================+================+================+
| Verdict                       | FAIL (clocks)  | OPEN (ir)      |
+-------------------------------+----------------+----------------+
| Port-register skew, func SS   | 40.5 ps        | 11.2 ps        |
+-------------------------------+----------------+----------------+
| clk_core skew at SS (project) | 75.4 ps        | 36.8 ps        |
+-------------------------------+----------------+----------------+
| Setup at SS, sign-off         | +6.1 ps        | +15.1 ps       |
+-------------------------------+----------------+----------------+
| Hold, sign-off                | +11.7 ps       | +7.9 ps        |
+-------------------------------+----------------+----------------+
| Power on the workload         | 104.2 mW       | 103.8 mW       |
+-------------------------------+----------------+----------------+
| Static drop VDD / VSS         | 2.29% / 4.41%  | 2.27% / 4.40%  |
+-------------------------------+----------------+----------------+
| Standard cells placed         | 122,710        | 122,170        |
+-------------------------------+----------------+----------------+
