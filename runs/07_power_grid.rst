Run 07: power grid and static drop
==================================

The whole sign-off run of run Q failed the static drop at SS on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 6641 s
           fail drop/VDD: 119.93 % (at most 3), 756 mV at u_channel_estimator.g_macro[2].u_int.u_macro (356.68, 23.328)
           fail drop/VSS: 91.191 % (at most 3), 575 mV at u_channel_estimator.g_macro[0].u_int.u_macro (308.12, 22.944)

An earlier trial of M6 straps over the rows had stopped the grid generator:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (333.7740, 4.5810) - (347.7600, 6.4890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

This run gives the grid M6 straps across the whole core. Sign-off's ``ir``
check on the final grid (commit 7e50b1e) reads 92.6 mV (14.7%) on VDD and
67.5 mV (10.7%) on VSS, an eighth of run Q's, but it still misses the 3%
limit.

Estimate
--------

``scripts/ir_estimate.tcl`` solves one rail in OpenROAD. It reads a layout
(a database, or a DEF with the flow's LEF views), loads each instance's
power from the power check's table (``power/instances.tsv``), adds the
specification's fixed macro power (3 mW for each 256x128 and 2 mW for each
256x64 macro), sets the kit's sheet and via resistances, and feeds the rail
at the sign-off lattice, 50 um apart with VSS 25 um east of VDD, each point
a square of strap width on the nearest M7 strap::

   ESTIMATE_ODB=final/iad.def ESTIMATE_POWER=instances.tsv ESTIMATE_NET=VDD ESTIMATE_OUT=out \
   [ESTIMATE_MACRO_CLOCK=0|none] [ESTIMATE_EM=1] [ESTIMATE_GRID=grid.tcl] \
   FLOW_TECH_LEF=... PLATFORM_DIR=... openroad -no_init -exit scripts/ir_estimate.tcl

``ESTIMATE_MACRO_CLOCK=0`` keeps only the macros' leakage and fixed power
(their Liberty internal power is their clock power), ``none`` leaves the
macros out, and ``ESTIMATE_EM=1`` writes the current of every segment. One
rail takes about two minutes on one thread. ``ESTIMATE_GRID`` rebuilds a
candidate grid on a database first. In OpenROAD that rebuild left rails
unconnected on a routed database, so the grids below were judged on the
flow's own routed DEF instead. Against the sign-off check the estimate
read at most 9% high:

+----------------------+-----------------+-----------------+
| Layout               | Sign-off        | Estimate        |
+======================+=================+=================+
| Run Q (whole run)    | 756 / 575 mV    | 762 / 577 mV    |
+----------------------+-----------------+-----------------+
| Commit 54f8591       | 454 / 309 mV    | 465 / 311 mV    |
+----------------------+-----------------+-----------------+
| Commit 7e50b1e       | 92.6 / 67.5 mV  | 101 / 67 mV     |
+----------------------+-----------------+-----------------+

Figures are VDD / VSS here and below.

Cause
-----

The M7 straps are fed only where the lattice meets them, so four of every
five reach a feed point only sideways. Run Q's grid had no M6 over the
rows, so that sideways path was the 18 nm M1 and M2 rails. On the first
grid of this run (commit 54f8591) the core's and the macros' M6 straps
still ended 72 nm apart and were trimmed over the macros, and the segment
currents showed the same fault: the VSS strap over
``u_channel_estimator.g_macro[0].u_int.u_macro`` carried 9.6 mA up to the
gap row between the stacked 256x64 macros, and almost nothing left it
sideways over the macro. Over the macros, a 0.288 um M6 strap also covers
one supply stripe of the other net in about every 10.8 um. That stripe's
M4-M7 stack is obstructed (628 stacks on the first grid, 1,341 on the final one). The
solver reports a macro's drop at its centre stripe, which for
``g_macro[2].u_int`` is such a stripe on this run's grids (y = 23.328 um),
but on the final grid it reads within 3 mV of the cells beside the macro,
so the figure is not an artefact of that stripe.

The macros draw most of the current. On run Q's layout the estimate reads
285 / 229 mV without the macros' clock power and 68 / 78 mV for the
standard cells alone.

Fix
---

Three behaviours of the grid generator decided the design:

- ``-offset`` places the centre of the first strap, not its edge, and the
  first strap is VSS. The earlier trial (offset 2.7 um) put every strap
  0.144 um off the rails, over rails of both nets, hence PDN-0179.
- A rail under an M6 strap of its own net gets no M2-M7 stack, because the
  stack would collide with the strap's own V6 array. An M2-M6 connect joins
  it, but as one via over the whole overlap, whose M3 to M5 bars blocked the
  channels' pin escapes (global route overflowed by 485, GRT-0116). Held to
  four cuts it gives one stack at the rail's middle, and the grid script
  copies that stack every 2.16 um along the rail.
- With the macro grid's 0.54 um halo, the channel rails under the straps
  lost their M2-M6 vias (133 obstructed, then 134 unconnected rail shapes in
  check_power_grid, PSM-0069). With no halo the grid builds and checks
  clean. The generator also trims a strap to its outermost vias, which left
  a macro with one M7 strap of a net without any M6 of that net, so the
  grid is built untrimmed, and the 72 nm and 144 nm gaps between core and
  macro straps at the macro edges are closed by the script (522 patches).

The grid that was built:

+--------------------+-----------------------------------------------------------+
| Layer              | Shapes                                                    |
+====================+===========================================================+
| M1, M2             | Rails on the rows                                         |
+--------------------+-----------------------------------------------------------+
| M6                 | 0.288 um straps, VSS on the VSS rail at 12.42 um and every|
|                    | 10.8 um above, VDD on the VDD rail 0.81 um higher. One    |
|                    | pair lies in each gap row between stacked macros. Over    |
|                    | each row of macros a macro grid continues them at the same|
|                    | heights                                                   |
+--------------------+-----------------------------------------------------------+
| M7                 | 0.544 um straps, pairs at 5.4 um, the block's pins        |
+--------------------+-----------------------------------------------------------+
| Vias               | M2-M7 stacks where a rail crosses a strap of its net,     |
|                    | M2-M6 stacks every 2.16 um under the M6 straps, M6-M7 at  |
|                    | the crossings and M4-M7 from the macros' supply stripes,  |
|                    | every connect through V6 at a 0.08 um cut pitch           |
+--------------------+-----------------------------------------------------------+

Stacks of one net clear the other net's straps because every M6 strap is
centred on a rail of its own net. The other net's rails lie 0.27 um away,
and their 0.054 um pads on M6 keep 0.099 um from the strap, against
0.072 um of spacing.

Results
-------

Every layout was made by the flow on this branch (``make final``), with the
last whole run's per-instance power for the estimate:

+------------------------------+-------------+-------------+-------------+-------------+
| Figure                       | Old grid    | 54f8591     | Continuous  | 7e50b1e     |
|                              |             |             | M6, M7 10.8 |             |
+==============================+=============+=============+=============+=============+
| Drop, estimate               | 760 / 582   | 465 / 311   | 121 / 79    | 101 / 67    |
+------------------------------+-------------+-------------+-------------+-------------+
| Drop without macro clock     | 285 / 229   | 177 / 130   |             | 39 / 32     |
+------------------------------+-------------+-------------+-------------+-------------+
| Drop, sign-off ``ir``        | 756 / 575   | 454 / 309   |             | 92.6 / 67.5 |
|                              | (run Q)     | (72% / 49%) |             | (15% / 11%) |
+------------------------------+-------------+-------------+-------------+-------------+
| M6 / M7 share of tracks      | 5.97 / 13.47| 10.67/13.47 | 12.87/13.47 | 17.22/26.28 |
+------------------------------+-------------+-------------+-------------+-------------+
| Setup at global route (ps)   | -48.8       | -85.7       | -71.3       | -92.1       |
+------------------------------+-------------+-------------+-------------+-------------+
| Setup / hold after ECO (ps)  | +2.9 / +8.9 | +2.6 / +10.0| +3.0 / +8.4 | +4.0 / +9.5 |
+------------------------------+-------------+-------------+-------------+-------------+
| Router violations            | 0           | 0           | 0           | 0           |
+------------------------------+-------------+-------------+-------------+-------------+
| Signal vias                  | 1,116,867   | 1,133,838   | 1,124,206   | 1,150,067   |
+------------------------------+-------------+-------------+-------------+-------------+

Drops are in mV. The grid costs routing little: wire length stayed within
0.5% (976,179 to 980,872 um), vias rose 3%, and global-route setup slack
fell by 43 ps, which the ECO recovered. The M6 signal wire fell from
191,920 to 180,086 um.

The remaining drop sits at the core's east and west edges: the east column
of 256x64 macros lies 30 um east of the last VDD feed column (x = 329 um),
and the west bank 45 um west of the first VSS one. Closing 3% needs more
sideways conductance than the 20% M6 budget allows with 0.288 um straps on
rails (M6 pairs at 5.4 um would take an estimated 22%), or a feed model with
points nearer the edges.

Power check time
----------------

``signoff run --only ir`` took 32 and 36 minutes on four CPUs: the workload's
build and compile 5 minutes, its simulation on the final netlist
10 minutes, power and the two rails the rest. In the whole run the same
steps took about 65 minutes, because they shared the machine with the other
checks. A ``power.from_ns`` and ``power.to_ns`` window would shorten the
simulation, but it changes the activity that the check measures, so it was
not used.
