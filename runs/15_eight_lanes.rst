Eight lanes
===========

The block is now built with eight candidate lanes. Commit 25f565f sets the
default of ``LANES`` in ``iad`` from 1 to 8 and changes nothing else in the
RTL. The sign-off limits hold the lane count to 6 to 20 and add the goal
``slot_detect_us_512``, a full slot of 6,432 REs at 512 candidates in at
most 500 us, so the one-lane build of release 1.3 no longer meets them. Of
the two powers of two in the range, 16 lanes would pass the bound of 14
lanes that the packer's credits set and would synthesize to about 262,000
cells, above the size check's ceiling of 225,000, so 8 is taken.

Synthesis
---------

The flow's synthesis of commit 25f565f at the slow corner, with the
synthesis script's 100 ps of setup uncertainty, against that of release
1.3:

+--------------------------------+------------------------+------------------------+
| Figure                         | 6e325e8, 1 lane        | 25f565f, 8 lanes       |
+================================+========================+========================+
| Cells                          | 105,990                | 178,785                |
+--------------------------------+------------------------+------------------------+
| Registers                      | 18,729                 | 27,080                 |
+--------------------------------+------------------------+------------------------+
| Cell area (um2)                | 48,174                 | 58,116                 |
+--------------------------------+------------------------+------------------------+
| Macro area (um2)               | 33,708                 | 33,708                 |
+--------------------------------+------------------------+------------------------+
| Worst slack, estimate          |                        | -272 ps                |
+--------------------------------+------------------------+------------------------+

Each added lane costs about 10,400 cells, 1,193 registers and 1,420 um2.
The block is 79% of the ceiling of 1.5 x 150,000 cells that the size check
allows, and 1.63 times the 110,000 synthesized cells that one sign-off
level was found to take on the sign-off machine. The worst slack is
synthesis's own estimate without wires. Its path was not read for this
record, and the timing at 8 lanes is known only once the layout is built.

The flow's unit attribution of the synthesized netlist, read into the
floorplan of commit 31fb9e0, gives the standard cells of each unit.
Registers, clock gates and macros carry their unit's name, and every other
cell counts to the unit of the nearest named cell.

+--------------------------------+--------------+--------------+
| Unit                           | Cells        | Area (um2)   |
+================================+==============+==============+
| Per-RE unit                    | 48,439       | 6,444        |
+--------------------------------+--------------+--------------+
| Covariance estimator           | 11,952       | 1,710        |
+--------------------------------+--------------+--------------+
| Lane 1                         | 11,379       | 1,546        |
+--------------------------------+--------------+--------------+
| Lane 7                         | 11,249       | 1,522        |
+--------------------------------+--------------+--------------+
| Channel estimator              | 11,081       | 1,676        |
+--------------------------------+--------------+--------------+
| Lane 4                         | 10,846       | 1,477        |
+--------------------------------+--------------+--------------+
| Lane 3                         | 10,687       | 1,455        |
+--------------------------------+--------------+--------------+
| Lane 2                         | 10,667       | 1,448        |
+--------------------------------+--------------+--------------+
| Lane 5                         | 10,656       | 1,448        |
+--------------------------------+--------------+--------------+
| Lane 6                         | 10,638       | 1,446        |
+--------------------------------+--------------+--------------+
| Lane 0                         | 8,071        | 1,065        |
+--------------------------------+--------------+--------------+
| Scheduler with the RE fetch    | 6,119        | 967          |
+--------------------------------+--------------+--------------+
| LLR packer                     | 4,682        | 958          |
+--------------------------------+--------------+--------------+
| Grid store                     | 4,350        | 771          |
+--------------------------------+--------------+--------------+
| Lane control                   | 2,400        | 341          |
+--------------------------------+--------------+--------------+
| Lane merge                     | 1,950        | 284          |
+--------------------------------+--------------+--------------+
| Descriptor queue               | 1,153        | 166          |
+--------------------------------+--------------+--------------+
| Ring node                      | 1,052        | 154          |
+--------------------------------+--------------+--------------+
| Grid writer                    | 761          | 124          |
+--------------------------------+--------------+--------------+
| Config sync                    | 553          | 81           |
+--------------------------------+--------------+--------------+
| Unreached                      | 41           |              |
+--------------------------------+--------------+--------------+
| Resets and test                | 23           |              |
+--------------------------------+--------------+--------------+
| Clock                          | 9            |              |
+--------------------------------+--------------+--------------+
| Total                          | 178,758      | 25,083       |
+--------------------------------+--------------+--------------+

The 178,758 standard cells and the 27 macros make up the 178,785 cells of
synthesis. The areas are those of the floorplan's database and sum to
25,083 um2, against 24,408 um2 of standard cells in the synthesis report.
That difference was not traced. The eight lanes hold 84,193 cells (47% of
the block), and with the per-RE unit they make up three quarters of it.
Lane 0 has 2,567 to 3,308 cells fewer than the others. It takes its slot
marks and its ordering's terms from the lane array without registers of
its own, and the minima that enter it are constants (the lane's ``g_head``
and ``g_head_terms`` branches, and the lane array's ``link_best[0]`` and
``link_other[0]``).

Bench
-----

The sign-off command's bench check on commit 25f565f passes all 16 runs in
118 s, of which 34.4 s are simulation:

+--------------------------------+--------------------------+------------------------------+
| Figure                         | 6e325e8, 1 lane          | 25f565f, 8 lanes             |
+================================+==========================+==============================+
| ``lanes``                      | 1                        | 8                            |
+--------------------------------+--------------------------+------------------------------+
| ``re_cycles_512``              | 512 (ratio 1.000)        | 64 (ratio 1.000 against 1.05 |
|                                |                          | x 64)                        |
+--------------------------------+--------------------------+------------------------------+
| ``re_cycles_32``               | 32 (ratio 1.000)         | 4.037 (ratio 1.009 against   |
|                                |                          | 1.05 x 4)                    |
+--------------------------------+--------------------------+------------------------------+
| ``slot_detect_us_512``         | 2,271.0 us (no goal)     | 283.9 us (at most 500)       |
+--------------------------------+--------------------------+------------------------------+
| ``bench_cycles``               | about 1,256,000          | 159,450                      |
+--------------------------------+--------------------------+------------------------------+
| Simulation time                | 72 s                     | 34.4 s                       |
+--------------------------------+--------------------------+------------------------------+

The 1-lane column comes from the whole run of release 1.3 (Run 14: the
16-bit covariance residual). ``slot_detect_us_512`` is 64 x 6,432 x
0.6896 ns / 1000, so a full slot at 512 candidates leaves 216 us of the
500 us.

The run ``transmission`` counts whole transmissions against the sums of the
specification's *Throughput*. The 1-lane figures are those of commit
dded37c (design review, tests of D8 and D9).

+------------------------------------+----------------+----------------+----------------+
| Count (cycles)                     | Specification  | dded37c, 1     | 25f565f, 8     |
|                                    |                | lane           | lanes          |
+====================================+================+================+================+
| First transmission, no interferer, | 26,942         | 27,101         | 27,108         |
| pattern 0                          |                |                |                |
+------------------------------------+----------------+----------------+----------------+
| Its DMRS time                      | 1,214          | 1,362          | 1,369          |
+------------------------------------+----------------+----------------+----------------+
| Its detection                      | 25,728         | 25,739         | 25,739         |
+------------------------------------+----------------+----------------+----------------+
| Shared-symbol transmission         | 33,312         | 33,490         | 33,497         |
+------------------------------------+----------------+----------------+----------------+

Every regular gap of the LLR stream is 32 cycles, and the first
transmission takes 4.215 cycles an RE in all. The seven cycles added at 8
lanes match the chain's seven added registers before the first beat, which
the bench counts as DMRS time.

Credits
-------

With ``llr_ready`` high, a credit of the packer's queue can be used again
``T + LANES + 46`` cycles after its RE's issue (specification,
*Throughput*). At 8 lanes and ``T = 4`` that is 58 cycles, and the sixteenth
issue after the RE needs the credit after 64, so one RE every ``T`` cycles
holds up to 14 lanes. A probe bound into copies of the RTL (design review
L4) stamped the merge's record and the returned credit at these cycles
after the issue:

+------------------------+------------+------------------+--------------------+
| Lanes, ``T``           | Record     | Credit returned  | Usable             |
+========================+============+==================+====================+
| 4, 4                   | +51        | +53              | +54                |
+------------------------+------------+------------------+--------------------+
| 8, 4                   | +55        | +57              | +58                |
+------------------------+------------+------------------+--------------------+
| 16, 4                  | +63        | +65              | +66                |
+------------------------+------------+------------------+--------------------+
| 8, 64                  | +115       | +117             | +118               |
+------------------------+------------+------------------+--------------------+

The last column is not stamped. It is the count's cycle in which the
credit can be used, one after its return. At 8 lanes no RE waited for a credit in the runs ``transmission``,
``sweep``, ``workload``, ``reset_core``, ``reset_streams`` and
``first_cycle``, and at least 2 credits were left at every issue. The
16-lane copy waits two cycles at every 16th RE (1,160 gaps of 6 cycles in
the run's three transmissions) and fails the run ``transmission`` with
27,916 cycles for the first transmission.

Tests at eight lanes
--------------------

The unit benches pass at 8 lanes: control (now built at 8 lanes, 6
tests), ring (3), lanes (LANES 8, 4, 2, 1 and 16, 31 runs), whitening (3
seeds) and estimation. The control bench held the expected ``T`` in seven
signed bits and its settling limits were sized for 16 lanes, both its own
faults, which are mended.

A new bench file, ``tb/iad_macro_clock_check.sv``, binds a checker into
every macro's model and fails a run in which any of the 27 macros is
clocked while its enable and test enable are low, naming the macro. With
one grid macro's clock-gate enable held at 1 in a scratch copy, the run
``workload`` stops with::

    macro clock check: iad_tb.dut.u_grid_store.g_macro_input[3].u_sram.u_macro clocked with ce low at 1.035 ns

The sign-off command runs it as a second bench of the block with the runs
``workload``, ``reset_core`` and ``first_cycle`` (from a random start). A
second bench counts for coverage and mutants but not at a release, and the
same mutant (17) is also caught by the locked macro models' own message.

Coverage and mutants at 8 lanes (``signoff run --only
design,bench,coverage,mutants -j 4``, 1,395 s):

+--------------------------------+------------------------+------------------------+
| Figure                         | Release 1.3            | 8 lanes                |
+================================+========================+========================+
| Lines                          | 99.38%                 | 99.45% (2,915 of 2,931)|
+--------------------------------+------------------------+------------------------+
| Branches                       | 99.11%                 | 99.26% (1,348 of 1,358)|
+--------------------------------+------------------------+------------------------+
| Mutants                        | 29 of 30               | 27 of 30               |
+--------------------------------+------------------------+------------------------+
| Control mutants                | 18 of 20               | 18 of 20               |
+--------------------------------+------------------------+------------------------+

The mutants are drawn from the netlist, so the draw at 8 lanes differs.
Three survive in the top-level bench. Mutant 12 resets the status
acknowledge synchronizer to 1, which delays the drop-count resend after a
ring reset by a cycle that no interface bound fixes, and mutants 27 and 29
change lane 7's saturation of ``u1`` and a bit of ``r1_plus_hi``. Each is
now caught by a unit bench (the ring bench's check of the handshake after
every reset cycle, and the lane bench's new ``clamp`` suite and its
``steady`` suite), which the sign-off command does not count, so the
figure stays at 27 of 30 above the bar of 85%. The control survivors 90
and 104 load job registers that the scheduler holds for the whole job and
are equivalent at the top level by reasoning only.

Layout
------

Outline
~~~~~~~

Synthesis gives 27,067 um2 of cells with their scan flip-flops and
33,708 um2 of macros. With about 412 um2 of taps, 60% fill at 1.6:1 gives
a core of 403.92 x 252.72 um on the row and site grid (planned fill 59.9%)
and a die of 408.24 x 257.04 um. The first trial placement filled 62.6% of
the core with 208,793 standard cells once placed, routed and repaired
(layout check, commit b315e8f).

Floorplan
~~~~~~~~~

The grid bank keeps release 1.3's two rows of four pairs at the west. The
channel bank moves to one row of four pairs at the south-east, because the
lanes need about 21,000 um2 at 60% and the 54 um strip above two rows of
macros, which also holds the ring node, grid writer, scheduler and
descriptor queue, could not give it. The lanes' placement went through
these steps, each judged at placement and global routing:

+------------------------------------------+-------------+-----------------------------------+
| Lanes' placement                         | Placed      | Outcome                           |
|                                          | setup       |                                   |
+==========================================+=============+===================================+
| One region of lanes, merge and packer in | -147 ps     | lanes in order west to east, the  |
| the north-east                           |             | packer's control 150 um from      |
|                                          |             | ``llr_ready``                     |
+------------------------------------------+-------------+-----------------------------------+
| Packer in a box under the LLR pins, the  | -277 ps     | lanes interleaved in stripes, a   |
| lanes' region an L around it             |             | lane's running minimum over       |
|                                          |             | 100 um                            |
+------------------------------------------+-------------+-----------------------------------+
| A box a lane, two columns of four        | -716 ps     | repair buffers pushed out of the  |
|                                          |             | boxes, up to 100 um               |
+------------------------------------------+-------------+-----------------------------------+
| The same, boxes freed after global       | -10 ps      | global routing overflows where the|
| placement                                |             | chain crosses between the columns |
+------------------------------------------+-------------+-----------------------------------+
| A strip a lane, side by side, lane 0     | -18 ps      | routes with no overflow and no    |
| west and lane 7 east under the packer    |             | router violation                  |
+------------------------------------------+-------------+-----------------------------------+

In the last floorplan the chain's links cross the strips' long sides, each
lane's running minimum stays in its strip, and the per-RE unit takes the
north-west above the grid bank and the band between the banks, beside
lane 0 (the layout picture in ``doc/``). ``clk_core`` and ``rst_core_n`` sit
in the 15 um between the banks at the south, so that the tree's root lies
about as far from the grid bank's west edge as from the lanes, and the scan
ports on the east edge above the channel bank.

Timing
~~~~~~

After global routing setup stood at -61 to -80 ps, and the routed ECO
stopped at once: its rounds are made only while setup lies within 2% of
the period of its target, unless every gain is taken. With rounds for any
gain and a target of 20 ps above zero it keeps three rounds. The flow's
own routed reports (``make routed-gate``, commit b315e8f)::

    routed_gate: func setup at SS and FF: worst 7.8 ps, total 0.0 ps, met
    routed_gate: func hold at SS and FF: worst 11.4 ps, total 0.0 ps, met
    routed_gate: shift hold at SS and FF: worst 11.4 ps, total 0.0 ps, met
    routed_gate: detailed routing left 0 violations

On the layout of commit 6aa8138 (the same floorplan before the grid below)
the sign-off command's slack check read +7.9 ps of setup and +28.7 ps of
hold in the functional mode at SS.

With the feed-row straps and the blocked gaps (commit 0fed3a6) global
routing left setup at -91.8 ps, and the ECO at normal effort kept two
rounds and ended 2.3 ps short on one register of the per-RE unit
(``u_whitening.norm_bq[17]``, 509 ps of logic, its capture clock 41 ps
earlier than its launch clock); its third round was undone for too little
gain, with or without the added rounds. Five trials of the functional ECO
were run from the same shift-mode database (flow's extraction at SS and
FF):

+------------------------------------------+-----------+-----------+-----------+
| Functional ECO                           | Setup     | Hold      | SLVT      |
+==========================================+===========+===========+===========+
| Normal effort, 20 ps target              | -2.4 ps   | +8.7 ps   | 24.1%     |
+------------------------------------------+-----------+-----------+-----------+
| High effort, 20 ps target                | +9.8 ps   | +11.9 ps  | 37.8%     |
+------------------------------------------+-----------+-----------+-----------+
| High effort, 8 ps target                 | +6.0 ps   | +11.7 ps  | 36.4%     |
+------------------------------------------+-----------+-----------+-----------+
| High effort, no threshold swaps          | -40.5 ps  | +8.1 ps   | 20.6%     |
+------------------------------------------+-----------+-----------+-----------+
| Normal effort, then high effort at 8 ps  | -1.1 ps   | +12.0 ps  | not read  |
+------------------------------------------+-----------+-----------+-----------+
| High effort, 20 ps target, then the      | +9.2 ps   | +11.9 ps  | 28.0%     |
| threshold recovery (commit 32be4fb)      |           |           |           |
+------------------------------------------+-----------+-----------+-----------+
| The same with the slew repair aimed at   | +9.0 ps   | +9.7 ps   | 28.0%     |
| 288 ps (kept, commit 25c23b7)            |           |           |           |
+------------------------------------------+-----------+-----------+-----------+

At high effort the repair swaps cells to SLVT far beyond the paths that
need it (20.8% before the functional round), over the specification's
35%. The recovery (``tools/vt_recover.tcl``) ranks the SLVT cells off
the clock networks by the worst setup slack at their outputs and gives
them back to LVT one at a time, each kept only while the block's setup
slack stays at 9 ps or more, until the share is 28%. Swaps taken in
batches had failed: cells with 88 ps of slack each lay on the same carry
chains, and a batch of 42 took setup to -12 ps. One at a time, 20,595
swaps took about two minutes, 103 were refused, and no slew, capacitance
or fanout limit broke. An LVT cell has the same footprint and pins as its SLVT twin,
so the swaps need no routing. Cells with an untimed output, which lie in
the clock networks, keep their threshold.

The whole sign-off run on the layout of commit 32be4fb failed its
electrical check: 28 scan-enable pins of one net of 64 flops in lane 6
read 330 ps of slew at SS against Liberty's 320 ps, where the flow's
extraction read 308 ps; its driver, a BUFx12f, was LVT before the
recovery too. The ECO now aims the slew repair at 288 ps (90% of the
limit) in both modes, which finds 108 pins to repair on the flow's
extraction, and a threshold swap must keep the slew on its cell's nets
within the same 288 ps.

Power grid and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check on an early layout at eight lanes reads 141.3 mW
on the workload at SS, against 103.4 mW at one lane: macros 78.8 mW,
registers 26.9 mW, logic 21.1 mW and the clock network 14.4 mW
(``scripts/power_report.py``). Most of the added power is in the lanes'
registers and logic and the larger tree.

``scripts/ir_estimate.tcl`` on each candidate grid, with that power table
(its instances matched by name), gives:

+-------------------------------------------------+-----------+-----------+---------+---------+
| Grid                                            | VDD       | VSS       | M6      | M7      |
+=================================================+===========+===========+=========+=========+
| Release 1.3's grid on the new floorplan,        | 3.62%     | 2.31%     | 17.5%   | 26.4%   |
| logic table scaled from release 1.3             |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| M6 pairs through the feed rows, an extra VDD    | 3.09%     | 2.29%     | 18.0%   | 26.4%   |
| strap every 21.6 um, four-cut M2-M7 stacks      |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| The same with the channel bank's slots of two   | 2.59%     | 2.53%     | 18.0%   | 26.4%   |
| short macros on the VDD columns (placement)     |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| The same on the routed block (commit b315e8f),  | 2.70%     | 2.67%     | 18.0%   | 26.4%   |
| with the early layout's power table             |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| The same, with its own run's table (sign-off    | 2.84%     | 3.02%     | 18.0%   | 26.4%   |
| ir on b315e8f read the same)                    |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| One more VSS strap in every other pitch over    | 2.94%     | 3.02%     | 19.2%   | 26.4%   |
| the rows (71bd061, its own run's table)         |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+

Past commit 71bd061 each candidate grid was built by the flow's grid step
on the floorplan (for its track shares, by the layout check's script) and
spliced onto the routed block of 71bd061, whose cells and fill stay where
they are, for the estimate with that block's own power table (145.6 mW
matched):

+-------------------------------------------------+-----------+-----------+---------+---------+
| Grid on the routed block of 71bd061             | VDD       | VSS       | M6      | M7      |
+=================================================+===========+===========+=========+=========+
| 71bd061's own grid, built again                 | 2.94%     | 3.02%     | 19.2%   | 26.4%   |
+-------------------------------------------------+-----------+-----------+---------+---------+
| M2-M6 and M2-M7 stacks of three cuts            | 2.97%     | 3.06%     | 18.4%   | 26.4%   |
+-------------------------------------------------+-----------+-----------+---------+---------+
| Stacks of two cuts                              | 3.02%     | 3.13%     | 17.7%   | 26.4%   |
+-------------------------------------------------+-----------+-----------+---------+---------+
| Two cuts, the VSS strap in every other pitch    | 3.02%     | 2.92%     | 18.3%   | 26.4%   |
| over the macros too                             |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| Two cuts, VSS straps every 5.4 um over the      | 3.02%     | 2.97%     | 19.5%   | 26.4%   |
| whole core                                      |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| Two cuts, one more strap of each net beside     | 2.73%     | 2.79%     | 19.4%   | 26.4%   |
| each feed row (kept)                            |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+
| Two cuts, two more straps of each net beside    | not run   | not run   | 20.4%   | 26.4%   |
| each feed row                                   |           |           |         |         |
+-------------------------------------------------+-----------+-----------+---------+---------+

The drop of 71bd061 is spent mostly near the feed points. Binned by the
distance from the nearest VSS feed point, its cells' median drop is
3.4 mV within 2.5 um, 9.0 mV at 10 um and 11.4 mV at 20 um, so most of a
typical cell's drop is spent within 10 um of a point, where the whole
current of a point (about 5 mA) still runs in the one M7 strap under it
and the one or two M6 straps of its net that cross there. A strap spread
evenly over the core (the last two rows but one) lowers the far part only.
The stacks' M6 pads took half of the grid's M6 tracks (9.6 of 19.2
points, measured by leaving the straps out of the layout check's count),
and a stack carries only a few microamperes, so stacks of two cuts free
1.5 points of M6 for one more strap of each net beside each of the five
feed rows, which double the M6 metal that leaves every point: 1.3 mV less
on VSS and VDD alike. Stacks of one cut would have freed 2.2 points, but the
estimate of that grid read hundreds of millivolts in the north, so parts of
it were no longer joined; it was not pursued. Two more straps of each net
beside each row exceed the M6 budget.

With the kept grid the worst VSS point (17.6 mV) was the clock buffer
``clkbuf_2_1__f__030260_`` in the 2.16 um gap between two stacked 256x64
macros of the channel bank, against 16.7 mV at the next worst place, and
its cells' current reaches the grid only through the short rails in that
gap. The floorplan now places no cell in such gaps (three of them).

The current into each feed point reaches it along one M7 strap and leaves
that strap only where M6 straps of its net cross it. On release 1.3's
grid a feed strap carried 2.2 to 3.7 mA for 4.5 to 6.3 um before such a
crossing, and the M6 mesh (about 14 ohm a square for each net, against
4 on M7) carried the rest sideways. The pairs through the feed rows put a
crossing at each point. VDD is the weaker rail by the lattice, with eight
columns and 29 um bands at the edges against nine columns of VSS, so it
gets the extra strap, and the three 4 mW slots of the channel bank, which
lay on VSS columns, now lie on VDD columns. Tried and not kept: a second
and third set of M6 straps over the macros alone (VDD unchanged), M6 or M7
straps wider than 0.544 um (the technology LEF allows none), a strap
widened by a second shape on the same layer (the solver does not join
them without a via), fewer M7 straps (VDD 3.82%), the M7 straps near each
column given to its net (VDD 3.65%), and 0.544 um VDD straps over the
macros (VDD 2.56% on placement, but their ends broke M6's
rectangles-only rule at 1,070 places where they met the core's 0.288 um
straps).

Whole sign-off run
~~~~~~~~~~~~~~~~~~

A whole ``signoff run -j 5`` (without ``--record``) on the layout of commit
b315e8f, with the flow's final DEF, GDS and synthesized netlist of that
commit, passes 27 checks. Its ``ir`` check misses on VSS by 0.02 points,
and its ``record`` check fails because, run without ``--record``, it
compares the block's figures with release 1.3's ``runs/signoff.csv``
(178,760 synthesized cells against 105,960, for one), so the verdict is
SIGNOFF FAIL::

    OPEN  ir           1 of 2 items passed, 7100 s
            fail drop/VSS: 3.019 % (at most 3), 19 mV at rebuffer15884 (276.21, 153.9)
    PASS  slack        36 of 36 items passed, 5676 s
    PASS  mutants      2 of 2 items passed, 4259 s
    PASS  drc          3 of 3 items passed, 4358 s

+--------------------------------+--------------------------------------------+
| Figure                         | b315e8f                                    |
+================================+============================================+
| Setup, worst                   | +13.3 ps (functional mode, SS)             |
+--------------------------------+--------------------------------------------+
| Hold, worst                    | +10.2 ps (FF)                              |
+--------------------------------+--------------------------------------------+
| Port-register skew             | 14.6 ps at SS against 34.5 ps (390 port    |
|                                | registers)                                 |
+--------------------------------+--------------------------------------------+
| Power on the workload at SS    | 145.1 mW (macros 78.8, registers 27.7,     |
|                                | logic 24.9, clock network 13.6)            |
+--------------------------------+--------------------------------------------+
| Static drop                    | VDD 17.9 mV (2.84%), VSS 19.0 mV (3.02%)   |
+--------------------------------+--------------------------------------------+
| DRC                            | pass, on 214 of 1,066 windows              |
+--------------------------------+--------------------------------------------+
| Gate-level simulation          | 24 of 24                                   |
+--------------------------------+--------------------------------------------+
| Coverage, mutants              | pass (27 of 30, 18 of 20 control)          |
+--------------------------------+--------------------------------------------+

The estimate with the run's own power table read the same drops, 2.84% on
VDD and 3.02% on VSS, whose worst point lies in the lanes' strips, where
the lanes' registers and logic draw most of the logic's current. Commit
71bd061 adds one VSS strap in every other M6 pitch over the rows (not
over the macros, to keep the M6 share at 19.2%). With the power table of
b315e8f's run the estimate on its routed block read 2.76% on VDD and 2.70%
on VSS, but that table matched only 141.1 mW of its instances, because the
buffers' names differ between the two layouts. With the table of a sign-off
power check on 71bd061 itself (145.9 mW, 145.6 mW matched) it reads 2.94%
on VDD and 3.02% on VSS. The lanes' strips fell to 17.9 mV, and the worst
VSS point (19.0 mV) is now ``clkbuf_2_1__f__030260_``, a large buffer of
the channel estimator's gated clock branch, in a channel of the channel
bank at (261.9, 45.4) um, whose current reaches the grid along the
channel's rails. So the extra straps did not close the drop. Its flow's
routed reports read setup +7.4 ps, hold +11.5 ps and no router violation.

The project's own checks and self-tests all passed on the layout of
b315e8f (``check``, ``check-selftest``, ``stitch-selftest``,
``layout-checks`` and its self-test, ``views``, ``views-check`` and its
self-test, ``pin-table-check`` and its self-test, ``scan-sim`` and its
self-test, ``reset-x`` and its self-test, ``equiv`` and its self-test,
``routed-gate-selftest``). The layout checks read SLVT 29.3%, utilization
62.6%, ``clk_core`` skew 36.9 ps at SS among the registers and an
insertion delay of 292 ps.

``make ci`` passed on a clean clone of commit 71bd061 in 19 min 23 s (15
of 15 steps; the flow 305 s, the function checks with mutants 757 s),
beside the whole run above.

Run time
~~~~~~~~

A whole sign-off run on an early layout of this floorplan (``-j 4``,
beside the flow's runs) gave these check times, with the machine's memory
in use peaking at 38.2 GB:

+----------------+-----------+----------------+-----------+
| Check          | Seconds   | Check          | Seconds   |
+================+===========+================+===========+
| design         | 56        | placement      | 3,574     |
+----------------+-----------+----------------+-----------+
| size           | 58        | power          | 4,250     |
+----------------+-----------+----------------+-----------+
| structure      | 104       | gatesim        | 5,162     |
+----------------+-----------+----------------+-----------+
| equiv          | 252       | grid           | 5,555     |
+----------------+-----------+----------------+-----------+
| coverage       | 677       | rtl            | 6,232     |
+----------------+-----------+----------------+-----------+
| lvs            | 733       |                |           |
+----------------+-----------+----------------+-----------+
| bench          | 1,156     |                |           |
+----------------+-----------+----------------+-----------+
| crossings      | 2,089     |                |           |
+----------------+-----------+----------------+-----------+

The times are those at which each check ended. That run was stopped after
1 h 45 min to judge the final grid instead. The whole run of b315e8f above
took 2 h 30 min at ``-j 5`` (routing ended last, at 9,014 s, then the sdc
audit at 8,384 s and ir at 7,100 s), with the machine's memory in use
peaking at 32.7 GB while the CI clone's flow and a layout run shared the
machine. A whole run therefore fits a session at ``-j 5`` or more, and the
configuration's ``patience`` of 3 left no check timed out.

