Runs
====

Each run that decided something has a record in this folder. The table
lists every recorded run, newest last. ``signoff.csv`` is generated: the
sign-off command writes it in the whole run of ``make signoff``
(``--record``), and the next whole run compares its figures with it.

+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| Run | Commit     | Stage reached    | WNS (ps) | TNS (ps) | Hold (ps)| Overflow | DRC       | Cells     | Area (um2)           |
+=====+============+==================+==========+==========+==========+==========+===========+===========+======================+
| S1  | 44f7b60    | synthesis, 16    | -105 est.|          |          |          |           | 324,911   | 76,884 (cells)       |
|     |            | lanes            |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| A   | 65c5560    | placement        | -175.9   | -252,000 | -6.5     |          |           | 196,322   | 103,832 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| B   | e2fc051    | placement        | -50.0    | -43,907  | -6.6     |          |           | 190,006   |                      |
|     |            |                  |          |          |          |          |           | (synth.)  |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| C   | 2b4a5f6    | placement        | -45.1    | -25,831  | -5.8     |          |           | 187,614   | 103,832 (core)       |
|     |            |                  |          |          |          |          |           | (synth.)  |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| D   | 87c2bb1    | placement        | -23.1    | -9,344   | -6.4     |          |           | 204,746   | 104,933 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| E   | e04f395    | global route,    | -72.4    | -715     | -44.5    | 0        | not run   |           |                      |
|     |            | first tree       |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| F   | 90eb039    | clock tree       | +2.0     | 0        | +11.5    |          |           | 209,230   | 104,933 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| G   | 90eb039    | global route     | -12.9    | -1,300   | -2.5     | 0        | not run   | 209,230   | 104,933 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| H   | 1a4d73e    | placement        | -33.7    | -7,674   | -6.5     |          |           | 213,808   | 105,711 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| I   | 1dbc518    | clock tree, SS   | -35.4    | -5,652   | +1.7     |          |           | 227,033   | 105,711 (core)       |
|     |            | and FF hold      |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| J   | 1dbc518    | global route     | -39.7    | -6,814   | -20.4 FF | 0        | not run   | 227,033   | 105,711 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| K   | a54b3ab    | detailed route   |          |          |          | 0        | 21        | 213,808   | 105,711 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| L   | bae464d    | detailed route   |          |          |          | 0        | 0         | 213,808   | 105,711 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| M   | 0a56dc7    | timing ECO       | -470.9   |          | +3.2     | 0        | 0         | 213,808   | 105,711 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| N   | f13afe8    | timing ECO       | -205.5   |          | +4.0     | 0        | 0         | 213,808   | 105,711 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| O   | 9c55a3f    | timing ECO       | -263.2   | -15,125  | +8.9     | 0        | 0         | 116,396   | 82,301 (core)        |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| P   | 9c55a3f    | timing ECO       | -188.7   |          | +8.1     | 0        | 0         | 116,396   | 82,301 (core)        |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| Q   | 4a0e85f    | timing ECO,      | +2.4     | 0        | +8.3     | 0        | 0         | 116,396   | 82,301 (core)        |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
|     |            | sign-off         | +5.8     | 0        | +7.9     |          | 0         |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| R   | 6901e2e    | timing ECO,      | +2.9     | 0        | +8.9     | 0        | 0         | 116,777   | 82,301 (core)        |
|     |            | three threads,   |          |          |          |          |           |           |                      |
|     |            | views            |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| S   | 797779f    | timing ECO,      | +2.8     | 0        | +8.5     | 0        | 0         |           | 82,301 (core)        |
|     |            | macro gates      |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| U   | 55dde86    | timing ECO,      | +3.7     | 0        | +11.0    | 0        | 0         |           | 82,301 (core)        |
|     |            | shift first      |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| V   | 54d1afb    | timing ECO,      | +4.6     | 0        | +12.0    | 0        | 0         |           | 82,301 (core)        |
|     |            | power, ir        |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| W   | dded37c    | timing ECO,      | +3.5     | 0        | +11.8    | 0        | 0         | 122,710   | 82,301 (core)        |
|     |            | detection RTL    |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| X   | e6cc736    | timing ECO,      | +11.1    | 0        | +11.8    | 0        | 0         | 122,710   | 82,301 (core)        |
|     |            | 10 ps margin     |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| Y   | 275a664    | timing ECO, tree | +10.2    | 0        | +11.1    | 0        | 0         | 122,170   | 82,301 (core)        |
|     |            | evened out       |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| Z   | 6e325e8    | timing ECO,      | +5.3     | 0        | +8.6     | 0        | 0         | 124,619   | 82,301 (core)        |
|     |            | 16-bit residual  |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| S2  | 25f565f    | synthesis, 8     | -272 est.|          |          |          |           | 178,785   | 58,116 (cells)       |
|     |            | lanes            |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AA  | b315e8f    | timing ECO, 8    | +7.8     | 0        | +11.4    | 0        | 0         | 208,793   | 102,079 (core)       |
|     |            | lanes            |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AB  | 71bd061    | timing ECO, VSS  | +7.4     | 0        | +11.5    | 0        | 0         |           | 102,079 (core)       |
|     |            | straps           |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AC  | 32be4fb    | timing ECO,      | +9.2     | 0        | +11.9    | 0        | 0         | 210,823   | 102,079 (core)       |
|     |            | feed-row straps  |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AD  | 25c23b7    | timing ECO, slew | +9.0     | 0        | +9.7     | 0        | 0         | 210,863   | 102,079 (core)       |
|     |            | aimed at 288 ps  |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AD  | 25c23b7    | sign-off         | +13.9    | 0        | +9.2     |          | 0         |           | 102,079 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AE  | 351083b    | timing ECO, gaps | +5.2     | 0        | +8.6     | 0        | 0         | 214,641   | 102,079 (core)       |
|     |            | kept empty       |          |          |          |          |           |           |                      |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| AE  | 351083b    | sign-off         | +10.8    | 0        | +8.0     |          | 0         |           | 102,079 (core)       |
+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+

The detection-quality record holds the reference model's bit-error checks,
which build no layout and so have no row. S1 is recorded in the first synthesis record, A to D in the placed timing
record, E to J in the record of scan chains, clock trees and global
routing, the lane count in the size-reduction record, and K to Q in the
routing record, with Q's whole sign-off run in the sign-off record, and R
in the record of the layer measurements and hand-off views, S to U in the
record of lanes, macro clocks and the ECO order, V in the record of
power and the centred feed, W and X in the record of the detection-quality
RTL on the layout, Y, with its whole sign-off run, in the record of the
core tree evened out, Z, with its whole sign-off run, in the record of
the 16-bit covariance residual, and S2, whose slack is the synthesis
estimate with 100 ps of setup uncertainty, AA, with its whole sign-off run,
AB and AC (whose whole sign-off run failed its electrical check) in the
record of eight lanes, AD, with its whole sign-off run, in the record of
release 2.0, and AE, with its whole sign-off run, in the record of the gaps
between stacked macros kept empty.
For K to
Q the timing is the router's after the ECO (O and P of 1 lane, before the
fixes that Q carries), and DRC is the router's count; the last row is
sign-off's own extraction and timing of Q. Timing is at SS, with ideal clocks for the placements and the clock
trees from E on; hold in I and J is the worse of SS and FF. Overflow is what
global routing leaves.
