Run 11: release run
===================

The release run is ``make signoff`` from a clean checkout of commit 8084e4d
with an empty build folder, on the machine's 15 cores (the flow on 8
threads, the ``signoff`` command with ``-j 4``). It builds the layout from
the sources, writes the hand-off views, checks the feed points against the
layout, runs the whole sign-off with ``--record`` and then every check of
the project's own with its self-test. The layout equals run V's: the final
DEF has the same content (MD5 3511c4ec...) as the one that ``make final``
built for run V.

Verdict
-------

::

    figures: bench_lanes=1 bench_re_cycles_512=512 bench_cycles=1.2564e+06 bench_re_cycles_32=32
            synth_cells=96506 die_area_um2=84867 core_area_um2=82301 cell_area_um2=16830
            wire_length_um=9.7795e+05 power_mw=103.57 period_ns=0.6896 setup_slack_ns=0.003115
            hold_slack_ns=0.010893 timed_endpoints=76503 exceptions=12 excepted_endpoints=228
            max_delays_ns=0.6896 re_cycles_512_ratio=1 re_cycles_32_ratio=1
    SIGNOFF FAIL iad (not signed off): 27 passed; failed: record; open: ir; not applicable: frozen,
            antenna, rebuilt, levels, faults

Check by check
--------------

The ``signoff`` command's lines, in the order in which its checks ended:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  structure    7 of 7 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 197 s
    PASS  grid         7 of 7 items passed, 496 s
    PASS  placement    4 of 4 items passed, 692 s
    PASS  equiv        6 of 6 items passed, 808 s
    PASS  coverage     3 of 3 items passed, 1157 s
    PASS  lvs          7 of 7 items passed, 2400 s
    PASS  bench        15 of 15 items passed, 2426 s
    PASS  rtl          7 of 7 items passed, 2549 s
    PASS  electrical   13 of 13 items passed, 2923 s
    PASS  parasitics   3 of 3 items passed, 2926 s
    PASS  slack        36 of 36 items passed, 2928 s
    PASS  corners      11 of 11 items passed, 2928 s
    PASS  macros       11 of 11 items passed, 3590 s
    PASS  exceptions   3 of 3 items passed, 4958 s
    PASS  constrained  19 of 19 items passed, 4958 s
    PASS  clocks       16 of 16 items passed, 4959 s
    PASS  sdc          21 of 21 items passed, 4959 s
    PASS  power        4 of 4 items passed, 5713 s
    OPEN  ir           1 of 2 items passed, 7997 s
            fail drop/VSS: 4.4498 % (at most 3), 28 mV at u_channel_estimator.g_macro[2].u_int.u_macro (356.68, 22.944) [open: ...]
    PASS  gatesim      22 of 22 items passed, 9190 s
    PASS  routing      6 of 6 items passed, 9316 s
    PASS  drc          3 of 3 items passed, 10084 s
    PASS  mutants      2 of 2 items passed, 10142 s
            note: survivor 12 (all): rtl/iad_sync.sv:14: bit 0 of a constant inverted in 'if (rst) begin',
            in the logic of u_config_sync.u_status_ack_sync.q
            note: survivor 17 (all): rtl/iad_clock_gate.sv:9: u_grid_store.g_macro_input[3].u_sram.u_clock_gate.enable
            stuck at 1 at pin ENA of u_grid_store.g_macro_input[3].u_sram.u_clock_gate.u_icg
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row iad:record: remove the row

Project checks
--------------

Of the project's checks after the sign-off command, these passed: the
floorplan check and its self-test, the stitch self-test, the layout checks
(SLVT 28.2%, M6 17.2% and M7 26.3% of the tracks, no shape above M7 in the
DEF or the GDS, utilization 61.8%, ``clk_core`` skew 49.3 ps at SS against
60 ps, no clock-path transition limit set), the views' self-test, the pin
table check and its self-test, the scan shift through all 16 chains, the
reset check, both with their self-tests, and the equivalence proof (63 s)
with its self-test (821 s). The whole ``make signoff`` took 12,855 s and
ended with::

    signoff: failed: command layout-checks-selftest views-check

Two failed:

- ``layout-checks-selftest``: two of its planted faults missed. The SLVT
  fault turned 13,550 fill cells instead of logic cells, because the final
  DEF now lists the fill first, so the check passed the faulty DEF. The
  clock-tree fault slowed a trunk net and every clock net before it, so the
  latest sink lay behind the slowed net's buffers and not on its pin list.
  Both plants are fixed (commit 4e952b4), and ``make
  layout-checks-selftest`` on the same layout now ends with
  ``selftest: every check failed its faulty inputs``. The checks themselves
  were not changed.
- ``views-check``: the check of this commit read each output's table
  without the pin's own capacitance and failed on 26 ``scan_out`` arcs at
  SS, up to 43 ps. The check of commit 6e78976 passes on the same views
  (largest differences 2.5 ps clock-to-output, 13.2 ps hold).

Findings
--------

The verdict is FAIL on ``record`` alone, besides the open static drop on
VSS. That check found nothing failing under the pending row ``iad:record``,
which stood for the record that this run was the first to write. The row
is now dropped and the run's ``runs/signoff.csv`` committed (commit
40cb333), so the next whole run compares its figures with this one's.

The figures that the earlier runs had given agree with this run: power,
VDD and VSS drop equal run V's ``--only power,ir`` run (103.6 mW, 14.3 mV,
28.0 mV), and the worst setup and hold slack on sign-off's extraction
(+3.1 ps and +10.9 ps) lie within 2 ps of the flow's own routed timing of
run V (+4.6 ps setup at SS, +12.0 ps hold). The README's table takes its
figures from this run.

Mutants fell from 29 of 30 to 28 of 30. Survivor 17 is new: it holds open
the clock gate of one grid macro, which the macro's chip enable still
guards, so no port changes and only power shows it. A bench assertion
that no macro sees a clock edge while its chip enable is low would catch
it, and has not been written.

The run took 10,158 s for the ``signoff`` command on four jobs, against
9,469 s for run Q.
