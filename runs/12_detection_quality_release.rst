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
