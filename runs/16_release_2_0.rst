Run 16: release 2.0
===================

The release run of release 2.0 is ``make signoff`` from a clean checkout of
commit 25c23b7 with an empty build folder, on the machine's 15 cores (the
flow on 8 threads, the ``signoff`` command with ``-j 10`` on 14 cores,
``SIGNOFF_JOBS=10``). It builds the layout from the sources, writes the
hand-off views, checks the feed points against the layout, runs the whole
sign-off with ``--record`` and then every check of the project's own with
its self-test. Its final DEF has the same content (MD5 6f179c4d...) as the
one that ``make final`` built for run AC in the main build.

A first ``make signoff`` of the same commit stopped 299 s into its whole
run, when the machine's disk was full of earlier runs' folders; they were
removed and ``make signoff`` was started again with an empty build folder.
An earlier whole run, on the layout of commit 32be4fb, failed its
electrical check on 28 scan-enable pins of lane 6 (330 ps of slew against
320 ps), which commit 25c23b7 repairs (Run 15: eight lanes, *Timing*); it
was stopped once that was seen.

Verdict
-------

The whole run took 9,132 s (2 h 32 min) at ``-j 10``, with the machine's
memory in use peaking at 34.0 GB while the project's own checks ran in the
main build beside it. The ``signoff`` command's lines, in the order in
which its checks ended::

    signoff 1.6d: iad (block, asap7); logs in /var/cache/sr6-build/signoff/iad
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 116 s
            note: latches that are listed: 1
            note: unread inputs that are listed: 4
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 396 s
            note: 9 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 99.3% by the design's own bench alone, which is what binds at a release
    PASS  placement    4 of 4 items passed, 523 s
    PASS  equiv        6 of 6 items passed, 565 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  rtl          7 of 7 items passed, 2116 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: behind [[retimed]], and never changed in the random cycles: u_whitening.r11_a[16], u_whitening.sn0[0], u_whitening.sn0[1], u_whitening.sn0[2], u_whitening.sn0[3] and 2 more
            note: not a full proof: 3528 of 84941 compare points rest on 20000 random cycles (u_channel_estimator.rd2_quot[0], u_channel_estimator.rd2_quot[1], u_channel_estimator.rd2_quot[2] and 3525 more)
    PASS  lvs          7 of 7 items passed, 2187 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed, 2526 s
    PASS  power        4 of 4 items passed, 2535 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  mutants      2 of 2 items passed, 2572 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/iad_sync.sv:14: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_config_sync.u_status_ack_sync.q
            note: survivor 27 (all): rtl/iad_candidate_lane.sv:80: 'x < -23'sd32768' stuck at 0 as the condition of 'return x[15:0];', in the logic of u_lane_array.g_lane[7].u_lane.u1_saturated_q
            note: survivor 29 (all): rtl/iad_candidate_lane.sv:294: u_lane_array.g_lane[7].u_lane.r1_plus_hi_q[5] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 3)
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/iad_channel_estimator.sv:273: '(state == IDLE) && est_start' inverted as the condition of 'if ((state == IDLE) && est_start) begin', in the logic of u_channel_estimator.int_pair_hi
            note: survivor 104 (control): rtl/iad_covariance.sv:231: '(state == IDLE) && cov_start' stuck at 1 as the condition of 'if ((state == IDLE) && cov_start) begin', in the logic of u_covariance.job_shared
    PASS  drc          3 of 3 items passed, 2750 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 214 of the die's 1066 windows; --seed draws others
            note: 151986 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  crossings    7 of 7 items passed, 3847 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 4047 s
    PASS  macros       11 of 11 items passed, 4902 s
    PASS  electrical   13 of 13 items passed, 5333 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 5343 s
    PASS  slack        36 of 36 items passed, 5350 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 5350 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 5618 s
            note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 45 points of power.sources
    PASS  exceptions   3 of 3 items passed, 8320 s
    PASS  constrained  19 of 19 items passed, 8320 s
    PASS  clocks       16 of 16 items passed, 8321 s
    PASS  sdc          21 of 21 items passed, 8321 s
    PASS  routing      6 of 6 items passed, 9106 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=8 bench_re_cycles_512=64 bench_cycles=1.5945e+05 bench_re_cycles_32=4.037 synth_cells=1.7876e+05 die_area_um2=1.0493e+05 core_area_um2=1.0208e+05 cell_area_um2=30204 wire_length_um=1.5238e+06 power_mw=146.86 period_ns=0.6896 setup_slack_ns=0.013876 hold_slack_ns=0.009226 timed_endpoints=1.1548e+05 exceptions=12 excepted_endpoints=226 max_delays_ns=0.6896 re_cycles_512_ratio=1 re_cycles_32_ratio=1.0092 slot_detect_us_512=283.87
    SIGNOFF PASS iad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

+--------------------------------+--------------------------------------------+
| Figure                         | 25c23b7                                    |
+================================+============================================+
| Setup, worst                   | +13.9 ps (functional mode, SS)             |
+--------------------------------+--------------------------------------------+
| Hold, worst                    | +9.2 ps (FF)                               |
+--------------------------------+--------------------------------------------+
| Port-register skew             | 10.7 ps at SS against 34.5 ps (390 port    |
|                                | registers)                                 |
+--------------------------------+--------------------------------------------+
| Slew, worst                    | 299 ps at SS and 303 ps at FF against 320  |
|                                | ps                                         |
+--------------------------------+--------------------------------------------+
| Power on the workload at SS    | 146.9 mW (macros 78.8, registers 28.0,     |
|                                | logic 26.0, clock network 14.0)            |
+--------------------------------+--------------------------------------------+
| Static drop                    | VDD 17.0 mV (2.69%), VSS 16.8 mV (2.67%)   |
+--------------------------------+--------------------------------------------+
| DRC                            | pass, on 214 of 1,066 windows              |
+--------------------------------+--------------------------------------------+
| Gate-level simulation          | 24 of 24                                   |
+--------------------------------+--------------------------------------------+
| Coverage                       | 99.5% and 99.3% (lines and branches)       |
+--------------------------------+--------------------------------------------+
| Mutants                        | 27 of 30 (90%), 18 of 20 control (90%)     |
+--------------------------------+--------------------------------------------+

The ``record`` check wrote the run's 20 figures to ``runs/signoff.csv``,
which is committed. The static drop equals the estimate of
``scripts/ir_estimate.tcl`` with this run's power table (2.69% and 2.67%);
the worst VSS point lies in the lanes' strips at (281.8, 151.7) um, the
worst VDD point at the east edge, where VDD has no feed column within 30 um.

Project checks
--------------

The project's own checks and self-tests ran in the main build on the same
layout (the final DEF with the same MD5) beside the whole run, with
``CPUS=14``: ``views`` (171 s), ``check`` (342 s), ``check-selftest``,
``stitch-selftest``, ``layout-checks`` and its self-test, ``views-check``
(638 s) and its self-test, ``pin-table-check`` and its self-test,
``scan-sim`` and its self-test, ``reset-x`` and its self-test, ``equiv``
(206 s) and ``equiv-selftest`` (1,134 s) all passed. The layout checks'
first attempt there could not run, because it had written its parasitics
while the disk was full; with them written again they passed: SLVT 28.0%,
M6 19.4% and M7 26.4% of the tracks, nothing above M7 in the DEF or the
GDS, utilization 63.0% (210,863 standard cells), ``clk_core`` skew
42.1 ps at SS (33.4 ps among the registers alone, insertion delay 308 ps
on average). The flow's routed gate reads setup +9.0 ps and hold +9.7 ps
and no router violation.

``make signoff`` then ran the same checks after its whole run: ``check`` (374 s), ``check-selftest`` (177 s), ``stitch-selftest`` (3 s), ``layout-checks`` (456 s), ``layout-checks-selftest`` (577 s), ``views-check`` (601 s), ``views-check-selftest`` (15 s), ``pin-table-check`` (7 s), ``pin-table-selftest`` (16 s), ``scan-sim`` (11 s), ``scan-sim-selftest`` (32 s), ``reset-x`` (1 s), ``reset-x-selftest`` (2 s), ``equiv`` (123 s), ``equiv-selftest`` (958 s)
passed. It ended with
``signoff: failed: none``.

``make ci`` passed on a clean clone of commit 32be4fb (15 of 15 steps) in
31 min 42 s, on 7 of the machine's cores shared by both of its groups and
beside a whole run at ``-j 8``; its flow took 793 s there. It was not
measured alone. The functional ECO of 25c23b7 takes 245 s in the main
build against 218 s for 32be4fb's and 128 s before the high-effort repair
and the threshold recovery.

Release run
-----------

The release bars (``signoff run --release``) need a run of their own after
the record: a run with both ``--release`` and ``--record`` stops with
"CI and releases compare figures with the record; write it in a run of
your own". A whole run takes 2 h 32 min at ``-j 10``, so the release run
is the next run on this layout.


