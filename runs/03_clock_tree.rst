Scan chains, clock trees and global routing
===========================================

These runs take the placed block through three new stages: ``make stitch``
(scan chains), ``make cts`` (clock trees and repair) and ``make groute``
(global routing, no detailed routing). They ran with the defaults
``CPUS=4-7`` and ``THREADS=4``. Timing is estimated from the placement and,
in the last stage, from the global routes, with the 5% derates and the
specification's uncertainties. Setup is judged at SS (0.63 V, 100 C) and
hold at SS and FF.

The netlist changed while the stages were written. Runs E to G start from
the placement of run D. Commit 1a4d73e then changed the configuration
transfer, and ``make`` redid the whole flow: run H is its placement and
runs I and J the new stages on it, at commit 1dbc518. The figures below
are those of runs H to J unless a run is named.

Scan chains
-----------

The 29,786 scan flip-flops are sorted along a serpentine of 20-row bands,
south to north, and cut into 16 chains. Chains 0 to 9 hold 1,862 flops and
chains 10 to 15 hold 1,861. Chain 15 begins with the 312 ``clk_ring`` flops
of the ring node, then the lockup latch ``scan_lockup_15`` (DLLx1, open
while ``clk_ring`` is low), then 1,549 ``clk_core`` flops. Each
synchronizer's first stage is stitched just ahead of its second stage, so
no chain ends on one. The eight reset-synchronizer flops are in no chain.

``scan_in[i]`` feeds chain ``i`` and chain ``i`` drives ``scan_out[i]``
through the buffer that tied the port low, now moved beside the chain's
tail. SDFH has only QN, so every flop inverts: the chains of 1,862 flops
keep the polarity of ``scan_in`` and those of 1,861 invert it. The stage
log gives the head and tail of every chain, and
``build/flow/6_stitch_chains.txt`` and ``build/flow/7_cts_chains.txt`` the
whole order.

+---------------------------+-----------------------------+
| Figure                    | Value                       |
+===========================+=============================+
| Chain lengths             | 10 of 1,862, 6 of 1,861     |
+---------------------------+-----------------------------+
| Scan wire per chain       | 3,817 to 5,614 um           |
+---------------------------+-----------------------------+
| Link between two cells    | 2.2 um on average, 9.8 um   |
|                           | at the 99th percentile,     |
|                           | 88.6 um at most             |
+---------------------------+-----------------------------+
| Links over 20 um          | 177                         |
+---------------------------+-----------------------------+

A walk from each ``scan_in`` port through nets, buffers and inverters to its
``scan_out`` port checks the chains after stitching and again after the
tree's repairs. ``make stitch-selftest`` plants an open scan input and a
fork, and the walk fails on both for those reasons.

Clock trees
-----------

The 27 macros' clock pins are taken off their nets before the tree is
built. Afterwards each gets a BUFx6f of its own, placed at its pin and fed
from the net that drives the leaf buffer of its nearest register, so that
the macro sits as deep in the tree as that register. Clock wires are
estimated on M5 and the skew limit is 30 ps.

+------------------------------+--------------------+--------------------+
| Figure, slow corner          | ``clk_core``       | ``clk_ring``       |
+==============================+====================+====================+
| Sinks                        | 29,478             | 317                |
+------------------------------+--------------------+--------------------+
| Clock buffers                | 1,695 and 27 at    | 30                 |
|                              | the macros         |                    |
+------------------------------+--------------------+--------------------+
| Insertion delay at registers | 402.9 to 416.7 ps  | 232.1 to 233.4 ps  |
+------------------------------+--------------------+--------------------+
| Skew among registers         | 13.8 ps            | 1.3 ps             |
+------------------------------+--------------------+--------------------+
| Skew by the timer, derates   | 75.6 ps            | 34.8 ps            |
| included                     |                    |                    |
+------------------------------+--------------------+--------------------+

The clock gates are reached up to 250 ps before the last register, and the
skew report, which counts them as sinks, reads 293.4 ps for ``clk_core``.
The latest macro clock pin arrives at 457.3 ps with the late derate, about
20 ps after the latest register with the same derate.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets start from the registers' mean arrival. Setup
repair, hold repair with a 5 ps margin at both corners and legalization
follow. The repairs put in 17,079 hold buffers, and the cells grow from
213,808 placed to 227,033, at 62.9% utilization.

Timing
------

+------------------------------------+-----------+-----------+-----------+
| Point (runs H to J)                | WNS (ps)  | TNS (ps)  | Hold (ps) |
+====================================+===========+===========+===========+
| Placement, ideal clocks            | -33.7     | -7,674    | -6.5      |
+------------------------------------+-----------+-----------+-----------+
| After stitching, ideal clocks      | -47.7     |           | -9.1      |
+------------------------------------+-----------+-----------+-----------+
| After the tree, before repair      | -217.2    | -79,760   | -72.7     |
+------------------------------------+-----------+-----------+-----------+
| After the tree and repair          | -35.4     | -5,652    | +1.7      |
+------------------------------------+-----------+-----------+-----------+
| On the global routes               | -39.7     | -6,814    | -20.4     |
+------------------------------------+-----------+-----------+-----------+

From the row after stitching on, the hold column is the worse of SS and FF.
Stitching costs timing because each link adds a wire to a functional output,
and the repair after the tree takes most of that back. After the tree the
worst path is the port path from ``desc_valid`` to
``u_descriptor_queue.at_count[3]``, whose register is clocked about 60 ps
before the reference register of the port budget. On the global routes
the worst setup path ends at ``u_grid_store.out_data[51]``, a macro read,
and the worst hold misses by 20.4 ps at FF into the write data of grid
macro 12, where the global routes are longer than the estimate.

The same netlist with the slow corner alone (the tree stage of commit
90eb039, run from a scratch copy) ended at -39.5 ps and -7,088 ps with
5,961 hold buffers, so the hold repair at FF costs no setup here. Feeding
the macro buffers one level higher in the tree (also a scratch run) gave
-40.4 ps and -1,598 ps after the tree but -73.7 ps on the global routes,
and was not kept.

On run D's placement, with the slow corner alone, the tree stage met setup
(+2.0 ps, run F) and hold at SS (+11.5 ps). A separate run on that database
found hold at FF missed by up to 26.6 ps (TNS -7,060 ps) at the SRAM
inputs, which is why the stage now repairs hold at both corners.

Global routing
--------------

Signals route on M2 to M7 and clocks on M4 to M6. The first routes overflowed
on 18,735 gcell edges, and eight rounds of rerouting left none. The router's
tightest area is over a grid macro at the south edge, (111.7, 0.0) to
(114.0, 2.3) um, at 117% of what detailed routing can fill.

+-------+--------+
| Layer | Usage  |
+=======+========+
| M2    | 12.4%  |
+-------+--------+
| M3    | 19.3%  |
+-------+--------+
| M4    | 21.2%  |
+-------+--------+
| M5    | 9.6%   |
+-------+--------+
| M6    | 22.0%  |
+-------+--------+
| M7    | 9.9%   |
+-------+--------+
| All   | 15.6%  |
+-------+--------+

The global routes hold 1,950,175 um of wire.

Run times
---------

+-------------------+-----------+
| Stage             | Wall time |
+===================+===========+
| ``make stitch``   | 4.4 s     |
+-------------------+-----------+
| ``make cts``      | 89 s      |
+-------------------+-----------+
| ``make groute``   | 13 s      |
+-------------------+-----------+

What failed on the way
----------------------

- With the scan output buffers left at the ports, each chain's tail drove a
  wire across the die (82 fF on the tail of chain 15), and the ideal-clock
  WNS after stitching was -300.8 ps on run D's placement (-87.2 ps once the
  buffers moved).
- Hung straight on their nearest register's leaf net, the grid macros were
  clocked up to 150 ps after the registers, and the grid store's read
  registers missed setup by 72.4 ps on the global routes (run E).
- Without an exception, the path from the lockup latch to the first
  ``clk_core`` flop of chain 15 was timed between the two asynchronous
  clocks in the functional mode (hold -46.5 ps against an arbitrary pair of
  edges). ``constraints/lockup.sdc`` leaves it untimed in that mode, and the
  flow reads it after ``constraints/func.sdc``.

Not checked or not met
----------------------

- Setup is missed by 35.4 ps after the tree and 39.7 ps on the global
  routes, and hold at FF by 20.4 ps on the global routes. No repair runs on
  the global routes yet.
- Sign-off reads only ``constraints/func.sdc``, which lacks the lockup
  exception and leaves the ``scan_out`` ports, now driven by flops,
  unconstrained. The floorplan and scan check, run by hand on the tree
  stage's DEF, fails for both reasons: ``check_setup`` lists the 16
  ``scan_out`` ports, and the check counts the lockup latch as a flop that is
  neither scanned nor a reset synchronizer.
- The shift mode. Timed by hand at SS on the tree stage's database, its
  hold misses by up to 229.3 ps (TNS -57,421 ps) at the chain heads, at the
  crossings from the ring into the core and at the reset synchronizers. The
  ports there are budgeted against both clocks, and the ``clk_ring`` tree is
  about 175 ps shorter than the ``clk_core`` tree while both clocks come in
  phase in that mode.
- Detailed routing, extraction and routed timing.
- A shift of data through the chains in simulation, and the equivalence of
  the stitched netlist.
- Sign-off's runs on the new stages' DEFs.
