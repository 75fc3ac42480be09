Run 14: the 16-bit covariance residual
======================================

Setting 13 of the model check (one 16QAM layer and a 0 dB 16QAM interferer
on DMRS pattern 1, the whole grid 12 dB above the nominal power; design
review D3) was the one bit-error limit that the reference model missed::

    1L 16QAM  16QAM  interferer  +0 dB at +12 dB    4.21e-02   2.74e-01   1.57e-02    28080      65.2  0.326  limit 4e-02 FAIL (38 s)
    13 passed, 1 failed

Cause
-----

With pattern 1 against the desired pattern 0 no DMRS symbol is shared, so
the desired DMRS REs carry the interferer's data, which the covariance word
must hold (design review R13). The residual was clamped to 14 bits before
the covariance products. At +12 dB the interferer's data has an RMS of
about 5,800 per part and 9.6% of the residual parts clipped at 8,191
(Run 7: detection quality of the reference model), so the word understated
the interferer and lost its rank-one shape. The genie BER did not move
between 0, +6 and +12 dB, while the model's rose tenfold at +12 dB.

Fix
---

The residual now keeps the grid's 16 bits, the second of the two fixes
that D3 gives. The specification's *Covariance estimation*, *Whitening* and
*Memories* sections state the new widths:

+------------------------------------+-----------------+-----------------+
| Quantity                           | Before          | After           |
+====================================+=================+=================+
| Residual ``r``                     | ``sat_14``      | ``sat_16``      |
+------------------------------------+-----------------+-----------------+
| Largest product                    | ``2^23``        | ``2^27``        |
+------------------------------------+-----------------+-----------------+
| ``acc11``, ``acc22`` / parts of    | 26 / 27 bits    | 30 / 31 bits    |
| ``acc21``                          |                 |                 |
+------------------------------------+-----------------+-----------------+
| Exponent ``x`` in the word         | 0 to 6, bits 58 | 0 to 8, bits 58 |
|                                    | to 60           | to 61           |
+------------------------------------+-----------------+-----------------+
| Expansion ``a0``, ``c0`` / ``b0``  | 26 / 27 bits    | 30 / 31 bits    |
+------------------------------------+-----------------+-----------------+
| Fold ``a'``, ``c'`` / ``b'``       | 29 / 30 bits    | 31 / 32 bits    |
+------------------------------------+-----------------+-----------------+
| Normalization ``e/2``              | 0 to 7          | 0 to 8          |
+------------------------------------+-----------------+-----------------+

The model changed first (commit c242edb), then the covariance estimator and
the per-RE unit. The pipelines keep their cycle counts, the macros their
writes, and the accumulator's add with clear stays one register and one
adder. The model check on c242edb then meets all 14 limits, and settings 0
to 12 read as before::

    1L 16QAM  16QAM  interferer  +0 dB at +12 dB    4.02e-03   2.74e-01   1.57e-02    28080      95.6  0.564  limit 4e-02 pass (38 s)
    14 passed, 0 failed

Tests
-----

The case ``full_scale`` gains a second slot at +12 dB, one QPSK layer on
pattern 0 over two subchannels and an enumerated QPSK interferer 13 dB
stronger on pattern 1. Its residuals pass 14 bits, 28 of its covariance
words have ``x`` = 7 and 8 have ``x`` = 8, and no other case changed
(``python3 model/make_cases.py --check``: 22 passed). The first slot's
expected LLRs changed too, since a few of its residual parts passed 14 bits.
The RTL of c242edb with the new case fails run ``review`` (``signoff run
--only lock,design,bench``: 15 of 16 runs, stopped after 20 errors, the
first at ``full_scale`` transmission 0 beat 10), and the changed RTL passes
all 16 runs.

The estimation unit bench has a new grid kind of strong interferer data,
common to both antennas, so that residual parts reach the 16-bit clamp and
the accumulators their top bits, and it fails unless words at ``x`` = 7 and
8 occur. The per-RE unit bench draws words with ``x`` from 0 to 8, the
largest fold at ``x`` = 8 and the largest words without a fold, and fails
unless some RE reaches ``e/2`` = 8. ``e/2`` = 8 is reached only with a fold,
since without one ``a0`` stays below ``2^30``. Both benches failed on the
RTL of c242edb (10,257 word mismatches, every one at ``x`` = 5 to 8, and 713
to 746 REs a seed, every one at ``x`` = 7 or 8) and pass on the changed RTL.
Planted faults were each caught: a 15-bit clamp, a clamp edge one off, each
accumulator a bit short, ``x`` capped at 7 or read in three bits, ``e/2``
capped at 7, ``a'`` or ``b'I`` at 30 bits and ``a0`` at 29 bits. The weakest
of these is a 30-bit Q part of ``acc21``, which only 7 mismatched words
catch.

+------------------------------------+-------------------+-------------------+
| Figure                             | c242edb (base)    | 6e325e8           |
+====================================+===================+===================+
| Model check setting 13             | 4.21e-2 (miss)    | 4.02e-3           |
+------------------------------------+-------------------+-------------------+
| Synthesized cells                  | 103,916           | 105,990           |
+------------------------------------+-------------------+-------------------+
| Registers                          | 18,594            | 18,729            |
+------------------------------------+-------------------+-------------------+
| Flow's routed func setup at SS     | +10.2 ps          | +5.3 ps           |
+------------------------------------+-------------------+-------------------+
| Flow's routed func hold            | +11.1 ps          | +8.6 ps           |
+------------------------------------+-------------------+-------------------+
| Bench runs, all together           | 83 s              | 73 s              |
+------------------------------------+-------------------+-------------------+
| Coverage, lines and branches       | 99.38% and 99.11% | 99.38% and 99.11% |
+------------------------------------+-------------------+-------------------+
| Mutants, all and control           | 29/30 and 18/20   | 29/30 and 18/20   |
+------------------------------------+-------------------+-------------------+

The base column's flow figures come from the whole run of 275a664, whose
layout c242edb shares (the model change touches no RTL), and its bench,
coverage and mutant figures from ``signoff run --only
lock,design,bench,coverage,mutants`` on 9705863. The changed column's
come from ``make final`` and ``make routed-gate`` on the same RTL and from
that ``signoff run --only`` on it, on a machine that ran other work
besides, so the bench times are not comparable to the second. The worst
setup path after the change is an input path of the descriptor queue
(``desc_valid`` to ``u_descriptor_queue.port_word[49]``, five hold buffers
on it), outside the changed units. The worst paths inside them read
+10.2 ps (per-RE unit, ``u_td_low``) and +10.7 ps (covariance estimator,
``root``).

Whole run
---------

``make signoff`` on a clean checkout of commit 6e325e8 with an empty build
folder (``SIGNOFF_JOBS=6``, cores 0 to 11; 2 h 33 min in all) built the flow in 268 s, with a
final DEF identical to that of the trial run of the same RTL, and the
sign-off command took 6,570 s::

    PASS  slack        36 of 36 items passed, 2700 s
    PASS  clocks       16 of 16 items passed, 3958 s
    OPEN  ir           1 of 2 items passed, 4755 s
            fail drop/VSS: 4.3767 % (at most 3), 27.6 mV at u_channel_estimator.g_macro[2].u_int.u_macro (356.68, 22.944)
    PASS  gatesim      24 of 24 items passed, 5998 s
    PASS  mutants      2 of 2 items passed, 6555 s
    SIGNOFF OPEN iad (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

+------------------------------------+-------------------+-------------------+
| Sign-off figure                    | 275a664           | 6e325e8           |
+====================================+===================+===================+
| Setup slack (func, SS)             | +15.1 ps          | +10.2 ps          |
+------------------------------------+-------------------+-------------------+
| Hold slack (FF)                    | +7.9 ps           | +4.5 ps           |
+------------------------------------+-------------------+-------------------+
| Port-register skew (func, SS)      | 11.2 ps           | 13.0 ps           |
+------------------------------------+-------------------+-------------------+
| Power on the workload at SS        | 103.8 mW          | 103.4 mW          |
+------------------------------------+-------------------+-------------------+
| Static drop VDD / VSS              | 2.27% / 4.40%     | 2.41% / 4.38%     |
+------------------------------------+-------------------+-------------------+
| Synthesized cells (sign-off)       | 103,889           | 105,963           |
+------------------------------------+-------------------+-------------------+
| Coverage, lines and branches       | 99.31% and 99.04% | 99.38% and 99.11% |
+------------------------------------+-------------------+-------------------+
| Mutants, all and control           | 29/30 and 17/20   | 29/30 and 18/20   |
+------------------------------------+-------------------+-------------------+
| Gate-level runs                    | 22 of 22          | 24 of 24          |
+------------------------------------+-------------------+-------------------+

The worst setup path is the descriptor port's input path of the flow's
trial, and the worst hold path a grid macro's write-data pin
(``u_grid_store.macro_wdata[58]`` to ``g_macro_input[15]``), both inside
their limits. The project's checks on the same build: 124,619 placed
standard cells, SLVT 22.5%, M6 17.2% and M7 26.3% of the tracks,
utilization 63.6%, ``clk_core`` skew 32.2 ps at SS. Every project check and
self-test passed but ``pin-table-check`` and ``pin-table-selftest``: the
west edge's ring pins, which the pin placer sets from the netlist, moved by
about 3 um, and the integration notes' table still held the layout of
275a664. The table was written again from the final DEF, and both targets
then passed on the same build. The flow and every project check and
self-test of ``make signoff`` were then run again, without the sign-off
command, on a clean checkout of commit af9b931 with an empty build folder
(49 min): the final DEF was identical to that of 6e325e8 (MD5 c33aa3a9),
the feed points matched, and all 15 checks and self-tests passed.
