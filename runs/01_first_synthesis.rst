First synthesis and the lane count
==================================

The first synthesis of the whole RTL took ``LANES`` at 16, the planned
value, with the slow-corner Liberty (LVT first, SLVT allowed) and
``constraints/func.sdc``.

+--------------------------+-----------------+
| Figure                   | ``LANES`` = 16  |
+==========================+=================+
| Cells                    | 324,911         |
+--------------------------+-----------------+
| Registers                | 41,103          |
+--------------------------+-----------------+
| Cell area (um2)          | 76,884          |
+--------------------------+-----------------+
| Worst slack, estimate    | -105 ps         |
+--------------------------+-----------------+

Unit syntheses with the same script gave about 11,500 cells for each
candidate lane, 55,500 for the per-RE unit and about 45,000 for the rest
(estimators, control, packer, ring). The lanes and the per-RE unit are most
of the block.

``LANES`` is set so that the placed cells come nearest 85,000. Every allowed
value (8, 11, 13, 16, 19) predicts more than that, so the smallest, 8, is
taken. A value below 8 would break the throughput goals (6 and 7 lanes miss
the 32-candidate goal by 12.5% and 9.4%). The lane count is a parameter of
``iad`` whose default the testbench takes.

At 8 lanes the bench passes every run, with ``FIGURE lanes 8``,
``FIGURE re_cycles_512 64`` and ``FIGURE re_cycles_32 4.037`` (ratios 1.000
and 1.009 against the goals).

The predicted size at 8 lanes is still about twice the plan. This stays
open: the per-RE unit and the lanes must shrink before the block fits the
planned 85,000 cells.
