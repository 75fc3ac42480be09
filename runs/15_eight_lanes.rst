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

Not run
-------

At 8 lanes nothing after synthesis has been run: placement, routing, timing
on the layout, power and IR (design review L3 estimates 123 to 133 mW),
gate-level simulation, coverage, mutants, equivalence and scan. The probe
and its runs are not kept in the repository.

Layout
------

The layout at eight lanes is recorded below as it is built.
