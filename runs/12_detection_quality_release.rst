Run 12: the detection-quality RTL on the layout
===============================================

Commit dded37c carries the RTL of the detection-quality change (Run 7:
detection quality of the reference model). The flow takes it to the GDS
unchanged in the same outline: synthesis gives 103,916 cells against
96,533, placement 122,710 standard cells at 63.3% utilization, and the
flow's own routed timing reads +3.5 ps of setup at SS and +11.8 ps of hold
with no router violation. ``make signoff`` from a clean checkout of
dded37c (``signoff`` with ``-j 6``) was stopped once its slack check had
failed, since the layout had to change.

Setup at the descriptor port
----------------------------

Sign-off's extraction read one path 6.4 ps worse than the flow's::

    FAIL  slack        35 of 36 items passed, 2848 s
            fail setup/func/SS: -0.002937 ns (at least 0), desc_valid to u_queue_gate.u_icg/ENA;
            1 of 40608 endpoints miss, by 0.002937 ns in all

The path runs from ``desc_valid`` (380 ps of its budget after the reference
register's clock) through four cells (110 ps) into the enable of the
descriptor queue's clock gate, whose clock arrives 151 ps after the port's,
near the root, and whose enable needs 40 ps of setup. It met by 3.1 ps in
the release run. The timing ECO repaired setup to a margin of 2 ps on the
flow's extraction, which left nothing for the difference. With a margin of
10 ps (commit e6cc736) the flow reads +11.1 ps, and sign-off's slack check
on that layout passes (``signoff run --only slack``, 36 of 36 items, setup
+6.1 ps at SS, hold +11.7 ps at FF). The ECO changes nothing else: the
clock tree, the pins and the utilization stay as they were.

+-------------------------------+----------------+----------------+
| Figure                        | dded37c        | e6cc736        |
+===============================+================+================+
| Flow's setup at SS            | +3.5 ps        | +11.1 ps       |
+-------------------------------+----------------+----------------+
| Sign-off setup at SS          | -2.9 ps        | +6.1 ps        |
+-------------------------------+----------------+----------------+
| Sign-off hold at FF           | not reached    | +11.7 ps       |
+-------------------------------+----------------+----------------+

Clock skew
----------

The project's clock check fails on both layouts::

    clock_tree: SS clk_core: skew among the registers alone 72.3 ps
    clock_tree: FAIL clk_core skew 75.4 ps at SS (limit 60 ps)

The channel estimator grew by about 3,900 cells with the rounds, and its
gated branch now arrives latest (its macros at 327 to 332 ps, its answer
and DMRS-term registers at 320 to 329 ps), while the covariance estimator's
registers arrive earliest (256 ps). The release layout read 49.3 ps. A tree
built with ``-max_skew 51``, the bound that the tree builder's report
suggests as leaving it room, read 73.4 ps, and ``-balance_levels`` changes
nothing in this tool. Every path still meets setup and hold with the built
tree, but the specification holds the tree to 60 ps, so ``clock_skew`` is
on the pending list until the estimator's branch is balanced.

The same late branch fails sign-off's port-register skew in the stopped
run of dded37c::

    FAIL  clocks       15 of 16 items passed, 5033 s
            fail port_skew/func/SS/clk_core: 0.04053 ns (at most 0.03448),
            u_channel_estimator.int_cap01[15]$_DFF_P_/CLK at 0.3128, mean 0.2723; 2 of 389 port registers over

The chains are stitched by location, and chains 0, 1, 3 and 4 begin or end
on the estimator's registers beside the scan ports (``int_cap01[15]`` is the
last flop of chain 3). The row ``iad:clocks`` of the pending list holds it.

Other results on these layouts
------------------------------

The stopped run of dded37c passed lock, size, structure, design, crossings,
bench, grid, coverage, equivalence, RTL, placement, LVS, electrical,
parasitics, corners, power, macros, exceptions, constrained and sdc before
it was stopped,
and read the static drop on VSS at 4.41% (27.8 mV, the same macro column),
against 4.45% on the release layout. The ring pins on the west edge moved
8.7 um south, so the integration notes' pin table was written again.

Whole run of f848a73
--------------------

``make signoff`` from a clean checkout of commit f848a73 with an empty build
folder (the flow on 8 threads, ``signoff`` with ``-j 6``, 7,184 s) built the
same layout as the ECO trial (final DEF MD5 dd37b7bf...) and wrote
``runs/signoff.csv``::

    figures: bench_lanes=1 bench_re_cycles_512=512 bench_cycles=1.2561e+06 bench_re_cycles_32=32
            synth_cells=1.0389e+05 die_area_um2=84867 core_area_um2=82301 cell_area_um2=18035
            wire_length_um=1.0367e+06 power_mw=104.18 period_ns=0.6896 setup_slack_ns=0.006122
            hold_slack_ns=0.011704 timed_endpoints=81546 exceptions=12 excepted_endpoints=226
            max_delays_ns=0.6896 re_cycles_512_ratio=1 re_cycles_32_ratio=1
    SIGNOFF FAIL iad (not signed off): 26 passed; failed: clocks; open: ir; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

    FAIL  clocks       15 of 16 items passed, 5851 s
            fail port_skew/func/SS/clk_core: 0.040541 ns (at most 0.03448),
            u_channel_estimator.int_cap01[15]$_DFF_P_/CLK at 0.3128, mean 0.2722; 2 of 389 port registers over
    OPEN  ir           1 of 2 items passed, 6449 s
            fail drop/VSS: 4.4094 % (at most 3), 27.8 mV at u_channel_estimator.g_macro[2].u_int.u_macro (356.68, 22.944)
    PASS  mutants      2 of 2 items passed, 7184 s
            note: survivor 12 (all), survivors 90, 102 and 105 (control)

Every other check passed: lock, size, structure, design, equivalence,
crossings, coverage (99.3% of lines, 99.0% of branches in the CI run of the
same RTL), grid, bench, placement, parasitics, electrical, corners, slack,
LVS, power, macros, RTL, exceptions, constrained, SDC, gate-level simulation
(22 of 22), DRC (178 of 888 windows), routing and goals. The row
``iad:clocks`` was committed after this checkout (c2f8073), so the port
skew counts as failed rather than open. VDD reads 14.5 mV (2.29%).

The project's checks ran on a second clean checkout of f848a73 with its own
build folder (the same DEF) while the whole run went on: check,
check-selftest, stitch-selftest, layout-checks-selftest, views-check,
views-check-selftest, pin-table-check, pin-table-selftest, scan-sim,
scan-sim-selftest, reset-x, reset-x-selftest, equiv (57 s) and
equiv-selftest (838 s) passed, and layout-checks failed on the clock skew
alone (75.4 ps at SS; SLVT 24.7%, utilization 63.3%, M6 17.2% and M7 26.3%
of the tracks). The same checks under that ``make signoff``, after the
whole run, gave the same results (passed: flow, ir_sources and every check
above; failed: command and layout-checks). ``make ci`` passed on f848a73 in 2,442 s with five cores
and the flow on four threads.

+-------------------------------+----------------+----------------+
| Figure                        | Release 1.0    | f848a73        |
+===============================+================+================+
| Setup at SS, sign-off         | +3.1 ps        | +6.1 ps        |
+-------------------------------+----------------+----------------+
| Hold at FF, sign-off          | +10.9 ps       | +11.7 ps       |
+-------------------------------+----------------+----------------+
| Power on the workload         | 103.6 mW       | 104.2 mW       |
+-------------------------------+----------------+----------------+
| Static drop VDD / VSS         | 2.27% / 4.45%  | 2.29% / 4.41%  |
+-------------------------------+----------------+----------------+
| clk_core skew at SS           | 49.3 ps        | 75.4 ps        |
+-------------------------------+----------------+----------------+
| Mutants, all / control        | 28 / 20        | 29 / 17        |
+-------------------------------+----------------+----------------+
| Synthesized cells             | 96,506         | 103,890 (about)|
+-------------------------------+----------------+----------------+
