Size reduction and the lane count
=================================

The whole block synthesized to 199,005 cells at 8 lanes (run H). A sign-off
run takes about 110,000 synthesized cells on the sign-off machine, and the
first trial of its checks on the routed 213,808-cell layout spent over an
hour on placement, grid, macro and timing checks alone. The units were
therefore reduced, each without a change at its ports, and ``LANES`` was
set again. Every step kept the top-level bench (all 11 runs at 8 and at 4
lanes) and the unit benches passing.

Unit syntheses
--------------

Each figure comes from a synthesis of the unit alone with the block's script
(one thread, 689.6 ps clock, 80 ps margin). Small edits move these figures
by several hundred cells and 10 to 30 ps, so only the larger steps are
meaningful.

+-------------------------------+-----------------+-----------------+-------------------+
| Unit                          | Cells before    | Cells after     | Worst slack (ps)  |
+===============================+=================+=================+===================+
| Per-RE unit                   | 46,398          | 44,091          | -117 to -98       |
+-------------------------------+-----------------+-----------------+-------------------+
| Candidate lane and merge      | 12,301          | 10,472          | -15 to -6 (merge) |
+-------------------------------+-----------------+-----------------+-------------------+
| Scheduler with the RE fetch   | 10,631          | 7,768           | -50 to -13        |
+-------------------------------+-----------------+-----------------+-------------------+
| RE fetch alone                | 7,258           | 5,008           | -44 to +15        |
+-------------------------------+-----------------+-----------------+-------------------+
| LLR packer                    | 5,091           | 4,361           | -1 to +3          |
+-------------------------------+-----------------+-----------------+-------------------+
| Covariance estimator          | 9,398           | 7,580           | -31 to -20        |
+-------------------------------+-----------------+-----------------+-------------------+
| Channel estimator             | 7,368           | 6,573           | -52 to -10        |
+-------------------------------+-----------------+-----------------+-------------------+

The changes, each with its reason:

- Per-RE unit: operands of the group dot products registered a cycle
  earlier at their 17-bit range, y whitened on three multipliers, the
  desired columns scaled on one multiplier in a free cycle of the fold
  multipliers, and the group vectors held at their real widths. The unit
  needs about 213 products every eight cycles, so it keeps 28 multipliers,
  about 24,000 cells of its size. The remaining misses are bare 17x17 and
  18x18 multipliers between registers.
- Lanes: each lane holds the constants of one ordering, with ordering 1 in
  the second slot where all candidates fit one slot, u formed in one stage
  from Booth rows, and the merge forming the LLRs a quarter at a time over
  four cycles. The lanes take T from the mode, so they work at 1, 2, 4, 8
  and 16 lanes. ``LANES`` must now be a power of two.
- Scheduler and RE fetch: configuration and queue head read where they are
  held instead of copied, one covariance word per RB and one channel word
  per OCC group, enables driven from flip-flops.
- LLR packer: only the LLRs are queued, with one count and first and last
  marks for the queued transmission.
- Estimators: squares in place of multipliers in the covariance, a smaller
  smoothing window and clock-gated holding registers in the channel
  estimator.

The lane count
--------------

+----------------+-------------------------+
| ``LANES``      | Synthesized cells       |
+================+=========================+
| 4              | 129,171                 |
+----------------+-------------------------+
| 2              | 105,252                 |
+----------------+-------------------------+
| 1              | 99,290                  |
+----------------+-------------------------+

The figures for 4 and 2 lanes come from syntheses of the whole block with
the unit script, the one for 1 lane from the flow's synthesis (commit
4a0e85f). Layout adds about 17% in port, repair, clock and hold buffers,
so only 1 lane stays near the size that a sign-off run can take, and it
also comes nearest the planned 85,000 placed cells. ``LANES`` is therefore
1, below the range of 6 to 20, which the requirements allow where trial
synthesis exceeds that size. The bench measures ``FIGURE lanes 1`` and
``FIGURE re_cycles_512 512.000``. The locked goal ``bench_lanes`` (at least
6) is missed and stands in ``signoff/pending``.

To fit 256 and 512 cycles, T now has ten bits in the RE and record words.

Not done
--------

No unit reached the cell figure that was aimed at (about 25,000 for the
per-RE unit, 7,000 for a lane with its merge). A smaller per-RE unit needs
other arithmetic, not another schedule. The per-RE unit's multipliers still
miss the synthesis target by up to 98 ps, which layout repair closes (run Q
in the routing record).
