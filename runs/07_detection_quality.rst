Detection quality of the reference model
========================================

The model check (``python3 model/check_model.py``, pinned to one CPU) met 1
of its 8 bit-error limits at commit 6901e2e. It takes 3 min 26 s, most of it
in the two-layer 16QAM setting with 512 candidates per RE. The causes were
measured on single slots of the check's own seeds, with grids in which each
transmitter's contribution was kept apart, so that one transmitter could be
estimated from a grid without the other.

Causes
------

Covariance word. Without an interferer all errors were LLRs of 0. In setting
0 all 88 errors of the first slot sat in one RB whose word read
``a = 11``, ``c = 12``, ``b = -12 + 2j``: ``a*c`` fell below ``|b|^2``, the
determinant was clamped to 1 and the second whitened antenna saturated. At
30 dB the word held the noise in 4 to 5 bits (the true noise gives
``a = 24.6``), and the products' shift of 7 and the word's shift of 3 each
floored on their own. With the true noise covariance in its place the four
settings read 0.

Estimator cross-talk. With DMRS pattern 1 against pattern 0 each
transmitter's DMRS REs carry the other's data. The error of the interferer's
estimate was 0.2 to 1.6 dB above its channel's power (-29 dB from a grid
without the desired transmitter), that of the desired one -15 dB (-38 dB
without the interferer).
Estimating only the interferer from a clean grid took settings 4, 5 and 6
from 1.5e-2, 1.3e-1 and 2.9e-1 to 0, 1.3e-3 and 8.1e-3, and only the desired
transmitter to 1.4e-2, 1.4e-1 and 4.2e-1. The interferer's estimate is the
cause.

R13. With the new covariance word and both estimates clean, taking the
interferer's data out of the covariance moved setting 6 from 3.6e-2 to 0, but
did not help the one-layer settings (setting 5 went from 1.2e-3 to 5.6e-3). With the interferer's estimate as it is,
enumerating it does more harm than leaving it in the covariance: with the
descriptor's interferer left out, settings 4 to 7 read 0, 5.3e-4, 1.0e-2 and
7.9e-2 (two slots).

Fix
---

The covariance word carries one even exponent for its four mantissas (commit
fb99efe), which took settings 0 to 3 to their limits. Commit eae2d89 then
estimates the two transmitters of a shared DMRS symbol in three rounds, each
from the grid less the other's DMRS, forms that symbol's covariance from the
grid less the interferer's DMRS, and takes the interferer from the covariance
word wherever its estimate would come from a symbol that the desired
transmitter does not share. The word's diagonal is rounded up and its cross
term toward zero, which setting 10 needed: with a 6 dB interferer one RB's
word read ``a*c - |b|^2 = -1,510`` after truncation, and its 132 bits all
came out as LLRs of 0. The specification gives
the formats, the stages and the cost (*Covariance estimation*, *Shared DMRS
symbols*, *Estimates used*, *Covariance, fold and whitening*, *Detection
quality*).

Slicing the other transmitter's data and subtracting it before estimating
again was tried first and left out. After three rounds the error of the
interferer's estimate was -13 dB on two symbols and -5 dB on the third,
because wrong decisions at the span edges explain themselves in the next
estimate. Over one to three rounds, with and without leaving a group's own
DMRS out of the estimate that slices it, settings 4, 5 and 6 read 5.1e-3 to
1.3e-2, 9.5e-2 to 1.4e-1 and 1.2e-1 to 1.5e-1 on one slot, short of their
limits, and the two-layer slicer needed a 2x2 inverse in the estimator.

Results
-------

+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| No.| Setting                                     | Limit  | 6901e2e | fb99efe   | eae2d89 | ed6c710       |
+====+=============================================+========+=========+===========+=========+===============+
| 0  | 1 layer QPSK                                | 1e-3   | 6.3e-3  | 0         | 0       | 0             |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 1  | 1 layer 16QAM                               | 1e-3   | 2.9e-4  | 2.5e-4    | 2.5e-4  | 2.5e-4        |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 2  | 2 layers QPSK                               | 5e-3   | 1.9e-2  | 0         | 0       | 0             |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 3  | 2 layers 16QAM                              | 5e-3   | 1.8e-2  | 0         | 0       | 0             |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 4  | 1 layer QPSK, QPSK interferer 0 dB          | 5e-3   | 1.3e-2  | 1.4e-2    | 0       | 0             |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 5  | 1 layer 16QAM, 16QAM interferer 0 dB        | 2e-2   | 1.4e-1  | 1.5e-1    | 4.3e-4  | 4.3e-4        |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 6  | 2 layers QPSK, QPSK interferer 0 dB         | 2e-2   | 3.0e-1  | 3.0e-1    | 7.9e-3  | 7.9e-3        |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 7  | 2 layers 16QAM, 16QAM interferer 0 dB       | 1e-1   | 4.0e-1  | 4.0e-1    | 4.3e-2  | 4.3e-2        |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 8  | as 4, interferer on pattern 0 (shared)      | 5e-3   | 4.9e-2  | not run   | 7.1e-5  | 7.1e-5        |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 9  | as 6, interferer on pattern 0 (shared)      | 2e-2   | 3.1e-1  | not run   | 0       | 0             |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 10 | as 4 at +6 dB, pattern 2 (one shared), R13  | 5e-3   | 7.6e-1  | not run   | 7.1e-5  | 7.1e-5        |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 11 | as 4, both on pattern 2, interferer on RBs  | 5e-3   | not run | not run   | not run | 7.9e-5        |
|    | 10-29 (design review D1)                    |        |         |           |         |               |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 12 | as 4, grid at -25 dB (design review D2)     | 5e-3   | not run | not run   | not run | 0             |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+
| 13 | as 5, grid at +12 dB (design review D3)     | 4e-2   | not run | not run   | 4.2e-2  | 4.2e-2 (miss) |
+----+---------------------------------------------+--------+---------+-----------+---------+---------------+

Settings 8 to 10 at 6901e2e were run with that commit's model under the new
check (``--settings 8,9,10``), with the genie's covariance word in the old
format. The whole check at eae2d89 took 3 min 14 s and meets all 11 limits.
The same two-layer settings with the true channels (genie) read 0 and
4.7e-2, so setting 6 keeps 7.9e-3 because the interferer is whitened away
rather than enumerated there.

Grid 12 dB above the nominal power
----------------------------------

Setting 13 is the case of design review D3: one 16QAM layer with a 0 dB
16QAM interferer on pattern 1, and the whole grid 12 dB above the nominal
power, on the check's own seeds for that index (1400 to 1402). Its limit of
4e-2 is twice its genie BER of 1.57e-2 rounded up, the rule that gives
setting 5 its 2e-2. The whole check at commit ed6c710
(``taskset -c 12 python3 model/check_model.py``) gave the ed6c710 column
above. Setting 13 misses its limit, every other setting reads as at eae2d89,
and the check exits with 1:

.. code-block:: text

   1L 16QAM  16QAM  interferer  +0 dB                     4.27e-04   1.40e-01   6.73e-03    28080     119.7  0.880  limit 2e-02 pass (35 s)
   1L 16QAM  16QAM  interferer  +0 dB at +12 dB           4.21e-02   2.74e-01   1.57e-02    28080      65.2  0.326  limit 4e-02 FAIL (38 s)
   13 passed, 1 failed

The eae2d89 figure of setting 13 is that commit's model under the check of
ed6c710 (``--settings 13``). D3 read 2.6e-3 at +12 dB on that model, with
seeds that were not kept.

The residual is clamped to 14 bits before the covariance products. With
pattern 1 against pattern 0 the desired DMRS REs carry the interferer's data,
which the covariance word must hold (R13), and at +12 dB that data clips. To
place the loss, the setting was run at three grid levels through the check's
``run_setting`` with a wrapper that counts the residual parts clipped by the
14-bit saturation. That script is not kept in the repository.

+------------+---------+---------+------------------------+-----------+
| Grid level | BER     | Genie   | Residual parts clipped | Mean LLR  |
|            |         |         |                        | magnitude |
+============+=========+=========+========================+===========+
| 0 dB       | 3.95e-3 | 1.56e-2 | 0 of 2,160             | 96.0      |
+------------+---------+---------+------------------------+-----------+
| +6 dB      | 3.77e-3 | 1.57e-2 | 0 of 2,160             | 95.8      |
+------------+---------+---------+------------------------+-----------+
| +12 dB     | 4.21e-2 | 1.57e-2 | 208 of 2,160 (9.6%)    | 65.2      |
+------------+---------+---------+------------------------+-----------+

The genie does not move, so the detector and the SNR are not the cause, and
the BER rises tenfold at the level where the residual starts to clip. On the
seeds of setting 5 the same probe read 4.3e-4 at 0 dB and 3.9e-3 at +12 dB,
with 128 of 2,160 parts clipped.

No fix is made, and the model and the RTL are unchanged. D3 gives two: a
residual clamped to 16 bits, which widens the products, accumulators,
exponent, expansion and fold in the model and the RTL, or a bound on the
grid's power stated at the interface, with the setting moved to that bound.
Until one is made, setting 13 stays in as a listed miss.

The first fix was made later, at commit c242edb, and setting 13 then read
4.0e-3 with settings 0 to 12 unchanged (Run 14: the 16-bit covariance
residual):

.. code-block:: text

   1L 16QAM  16QAM  interferer  +0 dB at +12 dB           4.02e-03   2.74e-01   1.57e-02    28080      95.6  0.564  limit 4e-02 pass (38 s)
   14 passed, 0 failed

Not checked: the RTL at this power, since no bench case drives a grid above
the nominal power. The check's ``--quick`` mode runs one slot, in which
setting 13 reads 1.9e-2 and passes, so that mode does not show the miss.
Nothing in the Makefile, ``scripts/ci.sh`` or ``.ci/run`` runs the model
check, so continuous integration does not see the miss either. The whole
check took 4 min 53 s with setting 13 (38 s of it) and 3 min 56 s at 1930214
without it, both pinned to one CPU of a loaded machine, where the two-layer
16QAM setting alone went from 98 s to 107 s.

RTL
---

The RTL follows the model from commit dded37c. The covariance estimator
writes the word with its exponent (commit 5bb418f) and, on a shared symbol,
forms the residual from the grid less the interferer's DMRS. The channel
estimator runs the desired pass and three rounds on a shared symbol, in two
added stages before the despreading, and the scheduler issues desired DMRS
jobs only. The RE fetch reads the interferer's estimate of the desired
symbol at the desired ``d`` where the symbol is shared and the RB lies in the
interferer's span, folds it with ``fi = 0`` in the interferer's PSCCH, and
takes zero elsewhere. The per-RE unit expands the word ahead of its capture
registers and folds and normalizes 6 bits wider.

The 17 cases were written again from the model, and ``review_r13`` was
added to the review run (design review R13 and D1). Every LLR beat of the
18 cases matches, in all 11 runs of the testbench (sign-off's bench check on
the RTL of dded37c, 15 of 15 items passed). The unit benches pass on the
same commit: estimation (6 seeds, 0 mismatches, with cores reset part way
through jobs), control (6 runs, 2,924,605 checks, every branch of the
interferer's choice met), whitening (3 seeds of 4,000 REs), ring, and the
cases' check against a fresh generation (19 passed).

+--------------------------+-------------------+-------------------+
| Figure                   | RTL of 797779f    | RTL of dded37c    |
+==========================+===================+===================+
| Synthesized cells        | 96,533            | 103,916           |
+--------------------------+-------------------+-------------------+
| Flow's routed func setup | +4.6 ps           | +3.5 ps           |
| at SS                    |                   |                   |
+--------------------------+-------------------+-------------------+
| Flow's routed func hold  | +12.0 ps          | +11.8 ps          |
+--------------------------+-------------------+-------------------+
| Router violations        | 0                 | 0                 |
+--------------------------+-------------------+-------------------+
| Bench runs, all together | 66 s              | 92 s              |
+--------------------------+-------------------+-------------------+

The flow figures come from ``make final`` and ``make routed-gate`` (which
passed on both): for 797779f in the release run of Run 11, for dded37c in a
flow run of that RTL to the GDS. The whole sign-off
run of that commit is recorded in Run 12.

Weak points: the model takes any 61-bit covariance word, but the per-RE
unit matches it only for words that the covariance estimator can write
(determinant not negative, the smallest ``x``, ``x`` at most 6), because
``B`` keeps 18 bits; the whitening bench draws the other words too and
counts them. The estimator relies on the grid store's fixed 5 cycles from
grant to data, so its unit bench runs estimator jobs at that latency only.
