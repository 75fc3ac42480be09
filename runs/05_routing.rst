Detailed routing, GDS and the timing ECO
========================================

These runs took the block from global routing to a routed database, the
final DEF and the GDS on the seven-layer stack. K to N are at 8 lanes
(213,808 placed cells), O to Q at 1 lane after the size reduction.

Router violations
-----------------

The first detailed route (K) left 21 violations, every one on M4 at
y = 44.16, 86.16 and 128.16 um, which are the edges where stacked macros
touched. Their M4 edge shapes break the spacing rule against each other, so
the floorplan now keeps eight rows (2.16 um) between stacked macros, which
also keeps the pins on M4 tracks. From L on the router left no violation.
The seven-layer LEF also lost V9 and Pad, since sign-off's router check
refused a cut layer without vias (DRT-0233).

North-edge pins
---------------

Pins in the neighbours' order were first handed to the pin placer as ordered
groups (M). It packed each group at 0.1 um pitch, and the descriptor port's
wires detoured: after the timing ECO the port missed by 470 ps. Spread
evenly over each stream's span (N), the miss fell to 205 ps, still on the
descriptor port, whose single input drove four queue entries through two
selects. The RTL then captured the port in a register of its own (see the
size record for the other RTL changes).

At 1 lane (O) the port register missed by 263 ps, placed 130 um from its
pins by the pull of the queue entries. Kept in a region under the
descriptor pins (P), it still missed by 188 ps. The path report showed ten
hold buffers on it. The shift mode had budgeted every input against both
clocks, and the clk_ring tree is about 80 ps shorter, so hold repair in the
shift mode padded the functional paths. With each port budgeted against
the clock of its own registers (Q), the pads went and the ECO closed setup.

+-----+----------+-----------------+-------------+-------------+--------+
| Run | Commit   | Cells (placed)  | Setup (ps)  | Hold (ps)   | Router |
|     |          |                 | after ECO   | after ECO   | viol.  |
+=====+==========+=================+=============+=============+========+
| K   | a54b3ab  | 213,808         | not run     | not run     | 21     |
+-----+----------+-----------------+-------------+-------------+--------+
| L   | bae464d  | 213,808         | not run     | not run     | 0      |
+-----+----------+-----------------+-------------+-------------+--------+
| M   | 0a56dc7  | 213,808         | -470.9      | +3.2        | 0      |
+-----+----------+-----------------+-------------+-------------+--------+
| N   | f13afe8  | 213,808         | -205.5      | +4.0        | 0      |
+-----+----------+-----------------+-------------+-------------+--------+
| O   | 9c55a3f  | 116,396         | -263.2      | +8.9        | 0      |
+-----+----------+-----------------+-------------+-------------+--------+
| P   | 9c55a3f  | 116,396         | -188.7      | +8.1        | 0      |
|     | + region |                 |             |             |        |
+-----+----------+-----------------+-------------+-------------+--------+
| Q   | 4a0e85f  | 116,396         | +2.4        | +9.0 func,  | 0      |
|     |          |                 |             | +8.3 shift  |        |
+-----+----------+-----------------+-------------+-------------+--------+

Setup and hold are the router's own figures on its extraction, at SS for
setup and the worse of SS and FF for hold, after the ECO of that run. Cell
counts leave out fill and taps and count the 27 macros.

The ECO
-------

The timing ECO is a scripted stage on the routed database. It takes the
fill out, repairs on extracted parasitics, routes the changes and extracts
again, in the functional mode and then in the shift mode for the chains'
hold, and fills the rows again. In Q the global routes read -85.1 ps of
setup (grid store output registers) and the ECO ended at +2.4 ps.

Run times
---------

At 1 lane the whole flow from synthesis to GDS takes about 150 s on eight
threads: placement 17 s, clock trees 56 s, global routing 7 s, detailed
routing 19 s, the ECO 23 s and the stream 18 s.

Not checked here
----------------

These figures are the router's. Sign-off's own extraction and timing, the
clock skew of the final trees, the IR drop and the decks are in the
sign-off record.
