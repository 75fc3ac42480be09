Layer measurements and hand-off views
=====================================

Run R measured the routed block's use of the layers above M6 and checked the
first hand-off views against the block. The layout is the flow of 6901e2e,
whose stages this work leaves unchanged, built with ``THREADS=3`` on three
cores. That thread count gives a layout of its own, so R is not Q, but its
router timing after the ECO is close to it (setup +2.9 ps, hold +8.9 ps at
SS and FF, 0 router violations, 116,777 cells without fill and taps). The GDS
was streamed again with the set-up's layer map of 93c1bd1, the views were
written by 5937b35, and the checks are those of 0708ffd.

Nothing above M7
----------------

The DEF check reads every wire, via, pin, blockage and fill of the routed
DEF, resolves each via's layers from the DEF, the seven-layer LEF or the
kit's full LEF, and looks up the layers of every placed master. The GDS
check reads the stream with no layer map, so a shape on a layer that the
seven-layer map lacks is still read. It takes from the kit's KLayout layer
map and its layer properties every layer and datatype given to V7, M8, V8,
M9 and V9, and any other datatype of their layer numbers, and fails a shape
on a layer that neither file names.

+-----------------+-------------------------------------------+--------+
| Check           | Layers looked for                         | Shapes |
+=================+===========================================+========+
| DEF             | V7, M8, V8, M9, V9, Pad by name           | 0      |
+-----------------+-------------------------------------------+--------+
| GDS             | 75/0, 75/4, 75/251, 80/0, 80/2, 80/3,     | 0      |
|                 | 80/4, 80/251, 85/0, 85/4, 85/251, 90/0,   |        |
|                 | 90/2, 90/3, 90/4, 90/251, 95/0, 95/4,     |        |
|                 | 95/251, and 75, 80, 85, 90, 95 at any     |        |
|                 | other datatype                            |        |
+-----------------+-------------------------------------------+--------+

Every layer of the GDS is named by one of the two files, and M1 to M7 all
hold shapes (M7 19,511, M6 68,413, each cell counted once). Four planted
faults each failed the checks: an M7 wire of a signal net moved to M8 in the
DEF, an M7 shape copied to M8 (80/0) in the GDS, one copied to V7's pin
datatype (75/251, which only the layer properties name), and one copied to
81/7, which no kit file names. A GDS with M1 to M7 emptied failed as well.

Grid share of M6 and M7
-----------------------

A track is taken where a minimum-width wire on it would come closer to a
grid shape than the spacing table allows at that shape's width, as the
specification defines it. The check grows each shape of the supply nets
(the special nets of use POWER or GROUND) by that spacing and by half a
minimum width across the track, counts the via-stack pads on M6 and M7 as
grid shapes, and sums the length that the grown shapes cover of each track
inside the core.

+-------+---------+--------+--------------+--------+-------+-------+
| Layer | Tracks  | Touched| Track lengths| Share  | Plan  | Limit |
|       | in core |        | taken        |        |       |       |
+=======+=========+========+==============+========+=======+=======+
| M6    | 3,544   | 3,304  | 211.4        | 5.97%  | 18%   | 20%   |
+-------+---------+--------+--------------+--------+-------+-------+
| M7    | 5,670   | 764    | 764.0        | 13.47% | 28%   | 30%   |
+-------+---------+--------+--------------+--------+-------+-------+

On M6 the via-stack pads over the rows touch nearly every track, but each
takes only a short length, so the share stays low. The planted fault (grid
shapes widened) read 30.35% and 32.50%, and failed.

Hand-off views
--------------

``make views`` wrote every view in under a minute. The abstract's 406 signal pins
are exactly the ports of the RTL's top module, each on the DEF's layer, edge
and place (334 on the north edge on M5, 36 on the south edge on M5, 36 on
the west edge on M4). ``VDD`` and ``VSS`` each have 34 shapes on M7, inside
the straps of their nets, and M1 to M7 are obstructed over the whole block.

The first models were written from the functional constraints with their
derates. Their setup and hold arcs then agreed with OpenSTA within 0.3 ps on
most ports, but every clock-to-output arc was about 5% short, because the
model writer derates only the constraint arcs. The models are now written
without derates, and OpenSTA times the block without them too. The model
writer also drops the reset ports' ``set_max_delay`` bound, so OpenSTA takes
that bound off before timing. The largest differences, model less block,
at each corner:

+--------+---------+---------+------------------+------------------+-------------------+--------------+
| Corner | Setup   | Hold    | Clock to output, | Clock to output, | ``scan_out``      | Arcs within  |
|        |         |         | late             | early            | (late, early)     | 15 ps        |
+========+=========+=========+==================+==================+===================+==============+
| SS     | +6.3 ps | +12.3 ps| -1.7 ps          | -1.9 ps          | -64.9, -65.4 ps   | 1572 of 1592 |
+--------+---------+---------+------------------+------------------+-------------------+--------------+
| TT     | +4.4 ps | +8.8 ps | -1.4 ps          | -1.3 ps          | -52.8, -53.0 ps   | 1572 of 1592 |
+--------+---------+---------+------------------+------------------+-------------------+--------------+
| FF     | +3.4 ps | +6.9 ps | -0.8 ps          | -0.9 ps          | -47.3, -47.7 ps   | 1576 of 1592 |
+--------+---------+---------+------------------+------------------+-------------------+--------------+

The setup and hold extremes are both on ``ring_in_data[5]``. On that path
the router's own flat timing reads an arrival of 85.7 ps and OpenSTA reads
98.3 ps from the same parasitics, so the tolerance of 15 ps covers the
difference between the two timers. The ``scan_out`` arcs are the one miss.
The model leaves out the wire from the chain's last cell to the pin.
``scan_out[5]`` is driven by a buffer with 25.7 fF of wire, and reads 344 ps
at SS in the model, against 409 ps in both timers' flat timing::

  u_scheduler.u_re_fetch.channel_des[0][57]$_DFFE_PP_/QN  317.96
  _188467_/Y (BUFx2_ASAP7_75t_SL)      25.66 fF  147.09 ps slew  376.08
  scan_out[5] (out)                                               409.05

``make views-check`` therefore fails on ``scan_out[2]`` to ``scan_out[6]``.
The failure is kept, and the integration notes tell the chip to time the
scan outputs from the netlist and parasitics. ``make views-check-selftest``
failed an abstract with ``grid_data[0]`` moved to the south edge, one without
``grid_data[0]``, and an SS model with the setup arc of ``desc_valid`` 30 ps
late. Only that arc failed, and at SS alone.

``make pin-table-check`` passes on R's DEF. With ``grid_data[0]`` and
``grid_data[1]`` swapped in the DEF it fails on exactly those two rows.

Scan output arcs
----------------

The reading above of the ``scan_out`` misses was wrong. The model writer
keeps the block's wire on each output as that pin's capacitance and starts
the load axis of its arcs there (14.32 fF on ``scan_out[5]``), and OpenSTA
adds an output pin's capacitance to the net it drives. ``make views-check``
read every table at 4 fF alone, below the start of the axis, so each arc was
extrapolated short by the slope of the last buffer times its wire. The scan
outputs have the longest last wires and the largest misses.

On the layout of 54d1afb, rebuilt in full with ``make views views-check``,
OpenSTA's TT path of ``scan_out[5]`` in the block runs from the port through
the ICG of ``u_whitening`` to the clock pin of its last flop at 198.02 ps,
then QN at 256.88 ps, the BUFx2 at 289.65 ps with 18.32 fF on its output
(4 fF of port load and 14.32 fF of wire), and the port at 313.59 ps. The TT
model instantiated at the top in OpenSTA, with the clock propagated and
4 fF on the port, gives the same 313.59 ps and shows 18.32 fF on the net.
The check read 279.08 ps from the same table. The clock gate is traced
through correctly, and the model's SDC is the one that the block is timed
with.

The check now adds each output pin's capacitance to the 4 fF (6e78976),
with no change to the views or the tolerance. Largest clock-to-output
difference, model less block:

+--------+------------------------+-----------------------+-------------------+-------------------+
| Corner | Before, late and early | After, late and early | Arcs within 15 ps,| Arcs within 15 ps,|
|        |                        |                       | before            | after             |
+========+========================+=======================+===================+===================+
| SS     | -42.87, -43.07 ps      | -2.45, -0.52 ps       | 1566 of 1592      | 1592 of 1592      |
+--------+------------------------+-----------------------+-------------------+-------------------+
| TT     | -34.51, -34.48 ps      | -1.13, -0.39 ps       | 1584 of 1592      | 1592 of 1592      |
+--------+------------------------+-----------------------+-------------------+-------------------+
| FF     | -30.48, -30.41 ps      | -0.80, -0.28 ps       | 1584 of 1592      | 1592 of 1592      |
+--------+------------------------+-----------------------+-------------------+-------------------+

Setup and hold are unchanged, the worst being +13.16 ps of hold on
``ring_in_data[5]`` at SS. ``make views-check-selftest`` passes with a
fourth planted fault, the TT model with the capacitance of ``scan_out[5]``
set to 0, which fails its four clock-to-output arcs at TT alone. The models
are right only in a tool that counts an output pin's capacitance into its
net, and no other consumer was tried.

Not run
-------

The whole ``make signoff``, which now runs the view check and the pin table
check, was not run. The clock-tree and clock-slew self-tests were not run
again, since this work does not change them. The three parasitic files are
one extraction with the kit's single set of rules, so the corners of the
models differ only by the cells' Liberty. The models cover the functional
mode alone.
