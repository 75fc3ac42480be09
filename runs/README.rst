Runs
====

Each run that decided something has a record in this folder. The table
lists every recorded run, newest last.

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

S1 is recorded in the first synthesis record, A to D in the placed timing
record. Timing is at SS with ideal clocks; hold is before any clock tree.
Overflow and DRC come with routing, which no run has reached yet.
