Runs
====

Each run that decided something has a record in this folder. The table
lists every recorded run, newest last.

+-----+------------+------------------+----------+----------+----------+----------+-----------+-----------+----------------------+
| Run | Commit     | Stage reached    | WNS (ps) | TNS (ps) | Hold (ps)| Overflow | DRC       | Cells     | Area (um2)           |
+=====+============+==================+==========+==========+==========+==========+===========+===========+======================+
