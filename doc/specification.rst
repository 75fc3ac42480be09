Blencathra-IAD specification
============================

Blencathra-IAD detects one desired sidelink transmission of one or two layers
in the presence of one overlapping single-layer interferer, on a 20 MHz
carrier of 51 resource blocks (RBs) at 30 kHz received on two antennas. It
stores one slot of the FFT's output grid, estimates both transmitters'
channels and the residual covariance from the DMRS, whitens every resource
element (RE), searches the joint candidates of the interferer symbol and one
desired layer in parallel lanes, and sends 8-bit max-log LLRs on a 128-bit
stream.

The block is one level, ``iad``, placed and routed flat on the ASAP7 kit with
a seven-layer stack (M1 to M7). What you see at the ports and registers is in
the interface document (*Blencathra-IAD interface*). This document gives the
processing, the fixed-point arithmetic, the schedule, the memories, the
floorplan and the clocking.

Notation
--------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``<<`` a shift left. ``sat_N(x)`` clamps ``x`` to
the signed N-bit range, ``[-2^(N-1), 2^(N-1)-1]``. ``usat_N(x)`` clamps to
``[0, 2^N-1]``. A complex value has an I part and a Q part, each an integer;
operations on complex values act on both parts. For complex ``a`` and ``b``:

- ``a*b`` is ``(aI*bI - aQ*bQ, aI*bQ + aQ*bI)``
- ``conj(a)*b`` is ``(aI*bI + aQ*bQ, aI*bQ - aQ*bI)``
- ``|a|^2`` is ``aI*aI + aQ*aQ``

The reference model (``model/``) computes exactly these operations, and the
RTL must give the same bits.

Grid, slot and allocation
-------------------------

A slot has 14 OFDM symbols, ``l = 0..13``. Symbol 0 (AGC) and symbol 13
(guard) carry nothing for the block. The carrier has 612 subcarriers,
``k = 0..611``, grouped in 306 subcarrier pairs ``p = k div 2`` and in 51 RBs
``rb = k div 12`` (six pairs per RB).

The resource pool starts at RB 0. Subchannel ``j`` covers RBs
``j*SUBCH_SIZE`` to ``(j+1)*SUBCH_SIZE - 1``. A transmission's allocation is
its first subchannel and its subchannel count from the descriptor, so it is
the contiguous RB range ``[rb0, rb1)`` with ``rb0 = first*SUBCH_SIZE`` and
``rb1 = (first+count)*SUBCH_SIZE``. A descriptor whose desired allocation
ends beyond RB 51 is dropped (interface, *Descriptor acceptance*). An
interferer allocation is clipped to RB 51.

The PSSCH occupies symbols 1 to ``last``, where ``last = PSSCH_LEN`` in a slot
without PSFCH and ``last = PSSCH_LEN - 3`` in a slot with PSFCH (the
descriptor's PSFCH flag).

Each transmitter's PSCCH lies in the first ``PSCCH_RB`` RBs of its allocation
(``[rb0, rb0 + min(PSCCH_RB, rb1 - rb0))``) in symbols 1 to ``PSCCH_SYM``.
``PSCCH_RB = 0`` or ``PSCCH_SYM = 0`` means no PSCCH. These REs carry no
PSSCH and no PSSCH DMRS.

DMRS
----

The descriptor gives each transmitter a DMRS pattern index, which selects one
of the four ``DMRS_PATTERN`` registers. A pattern is a mask of symbols 1 to
12. Only symbols up to ``last`` count, and of those only the four lowest. The
``d``-th counted symbol (``d = 0..3``) is that transmitter's DMRS symbol
``d``.

DMRS uses one comb: in a DMRS symbol, the even subcarrier ``2p`` of every
pair of the allocation carries DMRS, and the odd subcarrier ``2p+1`` carries
PSSCH. The DMRS value of pair ``p`` in symbol ``l`` is

``s_p = (1 - 2*c(2p), 1 - 2*c(2p+1))``

a complex value with parts of +1 or -1, where ``c(n)`` is the Gold sequence
of length 31 with ``Nc = 1600``:

- ``x1(n+31) = x1(n+3) xor x1(n)``, with ``x1(0) = 1`` and ``x1(1..30) = 0``
- ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``, with
  ``x2(i)`` bit ``i`` of ``c_init``
- ``c(n) = x1(n+1600) xor x2(n+1600)``
- ``c_init = (2^17 * (14*slot + l + 1) * (2*N_ID + 1) + 2*N_ID) mod 2^31``

``slot`` is the descriptor's slot number and ``N_ID`` that transmitter's
16-bit scrambling identity. Layer 1 of a two-layer transmission uses the
frequency cover ``w_p = +1`` for even ``p`` and ``-1`` for odd ``p``; layer 0
and the interferer use ``+1``.

A transmitter's DMRS span in its DMRS symbol ``l`` is its allocation, less its
PSCCH RBs when ``l <= PSCCH_SYM``. The span always starts on an even pair and
holds a whole number of RBs.

Channel estimation
------------------

For each DMRS symbol of each transmitter, the channel estimator reads the
grid words of the span, and for each pair ``p`` and antenna ``a`` despreads
the DMRS RE (``y`` is the RE on subcarrier ``2p``):

``d_{p,a} = conj(s_p) * y_{2p,a}`` (18 bits)

Pairs ``2n`` and ``2n+1`` form OCC group ``n``. For the desired transmitter:

- ``e0_n = (d_{2n} + d_{2n+1}) >>> 1``
- ``e1_n = (d_{2n} - d_{2n+1}) >>> 1`` (two layers only)

and for the interferer ``e_n = (d_{2n} + d_{2n+1}) >>> 1``. Each group
estimate is then smoothed across the groups of the span,

``h_n = sat_16((e_{n-1} + 2*e_n + e_{n+1}) >>> 2)``

where the group before the first and the group after the last are replaced by
the first and the last group. ``h_n`` is written for both pairs of group
``n``, for each antenna and layer. The layer-1 fields of a one-layer
transmission are written as 0. Because ``|s_p|^2 = 2``, an estimate is the
channel times the square root of two.

Shared DMRS symbols
~~~~~~~~~~~~~~~~~~~

A symbol that is a DMRS symbol of both transmitters, and in which the
interferer's span holds at least one pair, is *shared*. Both send
DMRS on its even subcarriers, and each estimate would take in the other's DMRS
as noise of the other's full power, so the two are estimated in turns. The
desired transmitter is first estimated from the grid as above. Three rounds
follow, and each has two steps:

1. The interferer is estimated over its span from the grid less the desired
   transmitter's DMRS, ``y'_{2p,a} = sat_16(y_{2p,a} - (t_{p,a} >>> 1))``,
   with ``t`` formed from the desired transmitter's latest estimate as in
   *Covariance estimation*.
2. The desired transmitter is estimated over its span from the grid less the
   interferer's DMRS, ``y''_{2p,a} = sat_16(y_{2p,a} - ((hi_{p,a} * si_p) >>> 1))``,
   with the interferer's estimate of step 1 and its DMRS value ``si_p``.

The subtraction applies on the pairs that lie in both spans, and elsewhere the grid is
used as it is. Each step overwrites the estimates of the step before it in the
channel memories, so those of round 3 remain. The covariance of a shared
symbol is formed from ``y''`` of round 3.

The estimator forms ``y'`` or ``y''`` in two added pipeline stages between
the captured grid word and the despreading, from the other transmitter's
channel word of the same pair. The term ``t >>> 1`` (or
``(hi * si) >>> 1``) is registered in the cycle after that word's capture
and subtracted and saturated in the next, because the two together miss the
clock at the slow corner. The grid word is therefore delayed two cycles
(7 cycles from the grant to the despreading, against 5), and the
interferer's DMRS bits come from a second sequence generator.

The estimator reads the other transmitter's word from that transmitter's
macros while it writes its own, so no macro is read and written by one pass.
The read of pair ``p`` is issued in the cycle that the grid store grants the
grid read of pair ``p``, not with the request, so a grid read that waits a
cycle behind a grid write keeps its channel word. A pass starts only after
the last write of the pass before it. Pair 305 and pair 0 of a symbol lie in
the same channel macro, and with one-RB spans the next pass would otherwise
read words that are still to be written.
A DMRS symbol of the interferer that is not shared is not estimated, because
no RE uses it (see *Estimates used*).

The scheduler gives the estimator one job for each desired DMRS symbol, with
the shared flag, the interferer's span and its scrambling identity. The
estimator's round counter then runs the seven passes of a shared symbol
itself (the desired transmitter, then the interferer and the desired
transmitter in each round) at the desired transmitter's ``d``, and reports
the job done after the last write of the last pass. A pass of ``n`` pairs from
pair ``p0`` takes ``n + p0 div 8 + p0 mod 8 + 19`` cycles, and a job one cycle
more than its passes, so a full-band shared symbol takes 2,276 cycles in the
estimator and 330 in the covariance estimator.

Covariance estimation
---------------------

After the estimator has written desired DMRS symbol ``d`` (symbol ``l``), the
covariance estimator reads the span again and, for each pair ``p`` and
antenna ``a``, forms the residual of the DMRS RE:

- ``x_{p,a} = h0_{p,a} + w_p * h1_{p,a}`` (one layer: ``h0_{p,a}``)
- ``t_{p,a} = x_{p,a} * s_p``
- ``r_{p,a} = sat_16(y_{2p,a} - (t_{p,a} >>> 1))``

where ``y`` is ``y''`` of the last round on a shared symbol (see *Shared DMRS
symbols*), and per pair the products

- ``P11 = (|r_0|^2 + 15) >> 4``, ``P22 = (|r_1|^2 + 15) >> 4``
- ``P21 = rz_4(r_1I*r_0I + r_1Q*r_0Q)`` (I part) and
  ``rz_4(r_1Q*r_0I - r_1I*r_0Q)`` (Q part), which is ``conj(r_0)*r_1``

where ``rz_n(v)`` is ``v >> n`` for ``v >= 0`` and ``-((-v) >> n)`` for a
negative ``v``, a shift that rounds toward zero. Each pair's diagonal is
rounded up and its cross term toward zero, so every pair's matrix is positive
semidefinite, and so is their sum. A product that is floored instead can make
the word's determinant negative at a low received power, where the residuals
are a few units.

Two 30-bit unsigned accumulators (``acc11``, ``acc22``) and two 31-bit signed
ones (the parts of ``P21``) sum the six pairs of each RB, so none can
overflow (a product is at most ``2^27``). The accumulator is cleared on the
RB's first pair, which is one of the two loops that close in one cycle.
The residual keeps the 16 bits of the grid, so a grid 12 dB above the nominal
power does not clip the interferer's data in the word (design review D3).

The covariance word of RB ``rb`` is written at word ``51*d + rb``. It holds
four mantissas with one shared even exponent ``2x``:

- ``x`` is the smallest value with
  ``(max(acc11, acc22) + 2^(2x) - 1) >> 2x < 2^14`` (0 to 8)
- ``a = (acc11 + 2^(2x) - 1) >> 2x``, ``c`` alike from ``acc22``
- ``bI = sat_15(rz_2x(acc21I))``, ``bQ`` alike

The exponent is taken from the rounded-up diagonal, so ``a`` and ``c`` never
saturate (``acc11 = 65,535`` gives ``x = 2`` and ``a = 4,096``). The diagonal
is rounded up and the cross term toward zero, so the word's determinant
``a*c - |b|^2`` is never below that of the accumulators scaled by
``2^(-4x)``, which is never negative. The word times ``2^(2x)`` is ``6/16`` of the residual power per
RB in grid units.

The covariance estimator forms the word in two cycles after the RB's last
sum. A copy of the four accumulators (122 flip-flops) is taken in the cycle
after the sum, and the exponent, the nine-way shifts and the rounding are
formed from the copy into the macro's write-data register. The next RB's
word is due six cycles later, so the copy is never overwritten while it is
read.

Where the interferer sends data or its PSCCH on the desired DMRS REs of an
RB, because the symbol is not shared or the RB lies in the interferer's PSCCH
at that symbol, its power stays in the word. Such an RE takes the interferer
from the covariance and does not enumerate it (see *Estimates used*). On a
shared symbol the interferer's DMRS is removed before the residual, so the
word holds the noise alone.

Detection
---------

Which REs
~~~~~~~~~

An RE on subcarrier ``k = 2p + q`` of symbol ``l`` is detected when

- ``1 <= l <= last``, and ``rb`` lies in the desired allocation
- it is not in the desired transmitter's PSCCH
- it is not a desired DMRS RE (``q = 0`` in a desired DMRS symbol)

REs are detected symbol by symbol from symbol 1, and within a symbol by
ascending subcarrier. This is also the order of the LLR stream.

Estimates used
~~~~~~~~~~~~~~

An RE uses the desired transmitter's DMRS symbol nearest to ``l`` (the
earlier one on a tie) among that transmitter's DMRS symbols. In the desired
transmitter's PSCCH RBs, DMRS symbols at or before ``PSCCH_SYM`` are left out
of the choice. The covariance is the word of the symbol chosen and the RE's
RB. The interferer's estimate is that of the same symbol, where the symbol is
shared and the RB lies in the interferer's span in it. That estimate is
written and read at the desired transmitter's ``d`` (see *Memories*).

Every DMRS pattern that the configuration uses must keep at least one DMRS
symbol after ``PSCCH_SYM``. Otherwise the PSCCH RBs have no estimate and their
LLRs are undefined.

Where the interferer sends its PSCCH on the RE (the RB lies in the
interferer's PSCCH and ``l <= PSCCH_SYM``) and the covariance symbol is
shared and lies after ``PSCCH_SYM``, the word holds the noise alone, because
the interferer's DMRS was removed from it. Such an RE takes the interferer's
estimate of the shared symbol and folds it into the covariance, with
``fi = 0``, whatever the transmission's mode. Its candidate count and cycles
stay as they are.

The interferer's estimate is taken as zero (``h_i = 0``) everywhere else:
outside the interferer's allocation, when the descriptor has no interferer,
and where the covariance word holds the interferer (its symbol is not shared,
or the RB lies in the interferer's PSCCH at that symbol). With a zero estimate every interferer candidate gives the
same metric and the fold adds nothing, so the whitening alone suppresses the
interferer. The RE keeps the candidate count and the cycles of its
transmission, so the schedule does not change.

The interferer is enumerated only with an estimate that the desired
transmitter's data has not disturbed. A DMRS symbol of the interferer that
the desired transmitter does not share carries desired data on the
interferer's DMRS REs, and its estimate is as poor as the interferer's own
power allows. The reference model shows that such an estimate does more harm
than treating the interferer as part of the covariance (see *Detection
quality*).

Candidates and modes
~~~~~~~~~~~~~~~~~~~~

``Qd`` and ``Qi`` are the desired and interferer constellation sizes (4, 16,
64, 256), ``md = log2(Qd)`` and ``nl`` the desired layer count. The joint
count is ``nl * Qd * Qi``. If it exceeds 512 the interferer is *folded* into
the covariance and not enumerated. With no interferer (count 0), or folded,
``Qe = 1``, otherwise ``Qe = Qi``, also where the interferer's allocation lies
beyond RB 51. The candidates per RE are ``C = nl * Qd * Qe``, a power
of two from 4 to 512, and the RE takes ``T = max(4, ceil(C / LANES))``
cycles in the lanes.

Modulation scaling
~~~~~~~~~~~~~~~~~~

Constellation points are odd integers per part. Each channel column is scaled
by ``k_Q`` of its modulation: ``f = (h * k_Q) >>> 15`` per part, with ``k_Q``
of 16384, 7327, 3575 and 1777 for QPSK, 16QAM, 64QAM and 256QAM. This gives
``f0`` and ``f1`` (desired layers, ``k_Qd``) and ``fi`` (interferer, ``k_Qi``;
zero when the interferer is not enumerated or the RE folds it).

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``RSQ(x)`` for an integer ``x >= 1`` returns a mantissa ``T`` and an even
shift ``s``:

- ``n = floor(log2(x))``, ``s = n - (n mod 2)``
- ``i = x >> (s - 7)`` if ``s >= 7``, else ``x << (7 - s)``, so
  ``128 <= i <= 511``
- ``T = ROM[i - 128]``, with
  ``ROM[j] = min(65535, floor(65536 * sqrt(128 / (j + 128.5)) + 0.5))``

so that ``1 / sqrt(x)`` is about ``T * 2^(-16 - s/2)``. The ROM file is
generated by the model's script.

Covariance, fold and whitening
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The covariance word gives ``x``, ``a``, ``c`` and ``b = (bI, bQ)``, which are
first expanded: ``a0 = a << 2x``, ``c0 = c << 2x`` (30 bits) and
``b0 = b << 2x`` per part (31 bits). When folded, with the unscaled
interferer estimate ``h_i``:

- ``a' = a0 + ((3 * |h_i0|^2) >>> 4)``, ``c' = c0 + ((3 * |h_i1|^2) >>> 4)``
- ``b' = b0 + ((3 * conj(h_i0) * h_i1) >>> 4)`` per part

and otherwise ``a' = a0``, ``c' = c0``, ``b' = b0``. The factor ``3/16`` is
``6/16`` of the interferer's power, which is half of ``|h_i|^2``. ``a'`` and
``c'`` stay below ``2^31`` and each part of ``b'`` within ``+-2^31``.

The covariance is normalized by an even shift ``e``: ``e = 0`` if
``max(a', c') < 2^16``, else the smallest even ``e`` with
``max(a', c') >> e < 2^16`` (at most 16). Then ``A = a' >> e`` (1 if that
is 0), ``C = c' >> e``, ``B = b' >>> e``, and
``det = A*C - |B|^2`` (1 if below 1). ``(TA, sA) = RSQ(A)`` and
``(TD, sD) = RSQ(A * det)``. Without a fold the shift undoes the expansion
exactly (``e`` is ``2x - 2`` or 0), so ``A``, ``C`` and ``B`` keep every bit
of the word.

Each of the four vectors ``v`` in ``y``, ``f0``, ``f1`` and ``fi`` (antenna 0
and 1) is whitened as

- ``w_0 = sat_16((v_0 * TA) >>> (11 + sA/2 + e/2))``
- ``u = A * v_1 - B * v_0``
- ``w_1 = sat_16((u * TD) >>> (11 + sD/2 + e/2))``

which is the inverse Cholesky factor applied to ``v``, scaled so that the
whitened noise has a standard deviation of about 52 per complex value. The
results are ``z`` (from ``y``), ``g0``, ``g1`` and ``gi``.

In the per-RE unit the word is expanded by four shifters ahead of its
capture registers, in the cycle that captures the group's first RE, and the
fold adds ``a0`` (group cycle 2) and ``c0`` (cycle 3) from a register loaded
a cycle ahead, so no cycle is added and no shifter or select lies on a fold
path. The capture registers hold 30 bits (``a0``, ``c0``) and 31 bits (each
part of ``b0``). The fold and normalization registers hold 31 bits (``a'``,
``c'``) and 32 bits (each part of ``b'``), and the normalization's leading-one
detect covers bits 16 to 30 and gives ``e/2`` up to 8. ``sA/2 + e/2`` (at most
15) fits four bits and ``sD/2 + e/2`` (at most 31) five, and the fixed part of
the whitening shift is 11. The multipliers, ``A``, ``C``, ``B``, ``det`` and
everything after them keep their widths.

Triangular factor
~~~~~~~~~~~~~~~~~

For two layers there are two orderings. Ordering 0 slices layer 0 and
enumerates layer 1 (``gs = g0``, ``ge = g1``). Ordering 1 slices layer 1 and
enumerates layer 0 (``gs = g1``, ``ge = g0``). For each:

- ``n = |gs_0|^2 + |gs_1|^2`` (1 if 0), ``(Tn, sn) = RSQ(n)``
- ``p12 = conj(gs_0)*ge_0 + conj(gs_1)*ge_1``,
  ``p22 = gs_0*ge_1 - gs_1*ge_0``
- ``pz1 = conj(gs_0)*z_0 + conj(gs_1)*z_1``, ``pz2 = gs_0*z_1 - gs_1*z_0``
- ``pi1 = conj(gs_0)*gi_0 + conj(gs_1)*gi_1``, ``pi2 = gs_0*gi_1 - gs_1*gi_0``
- each of these becomes ``X(p) = sat_16((p * Tn) >>> (16 + sn/2))``, giving
  ``r12``, ``r22``, ``z1``, ``z2``, ``gi1`` and ``gi2``
- ``r11 = usat_16((n * Tn) >> (16 + sn/2))``
- ``inv = usat_16((Tn << 2) >> (sn/2))``

For one layer there is only ordering 0, and the constants of ordering 1 are
all zero. Ordering 0 then has no rotation: ``z1 = z_0``,
``z2 = z_1``, ``r12 = g0_0``, ``r22 = g0_1``, ``gi1 = gi_0``, ``gi2 = gi_1``,
``r11 = 0`` and ``inv = 0``.

Candidates
~~~~~~~~~~

Candidate ``c`` of an RE, ``0 <= c < C``, is ``c = o*Qd*Qe + ie*Qe + ii``:
ordering ``o``, enumerated desired index ``ie`` and interferer index ``ii``.

A constellation index of ``m`` bits maps to bits ``b0..b(m-1)``, with ``b0``
the most significant bit of the index, and to a point by the usual rules (I
from ``b0, b2, ...``, Q from ``b1, b3, ...``):

- QPSK: ``I = 1-2*b0``, ``Q = 1-2*b1``
- 16QAM: ``I = (1-2*b0)*(2-(1-2*b2))``
- 64QAM: ``I = (1-2*b0)*(4-(1-2*b2)*(2-(1-2*b4)))``
- 256QAM: ``I = (1-2*b0)*(8-(1-2*b2)*(4-(1-2*b4)*(2-(1-2*b6))))``

and Q alike from the odd bits. ``xe`` is the point of ``ie`` in ``Qd``, and
``xi`` the point of ``ii`` in ``Qi`` (zero when ``Qe = 1``). With the
constants of ordering ``o``, a lane computes

- ``u1 = sat_16(z1 - gi1*xi - r12*xe)``, ``u2 = sat_16(z2 - gi2*xi - r22*xe)``
- for two layers, per part, ``v = (u1 * inv) >>> 14`` and
  ``xs = clamp(2*(v >>> 5) + 1, -(M-1), M-1)`` with ``M = sqrt(Qd)``, then
  ``e1 = sat_16(u1 - r11*xs)`` (``r11`` real); for one layer ``e1 = u1``
- ``metric = usat_16((|e1|^2 + |u2|^2) >> 10)``

The candidate's bits are the bits of ``ie`` for the enumerated layer and, for
two layers, the bits that map to ``xs`` for the sliced layer (layer 0 in
ordering 0, layer 1 in ordering 1).

LLRs
~~~~

For each desired layer ``L`` and bit ``k``, ``min0`` and ``min1`` are the
smallest metrics over the RE's candidates whose bit is 0 and 1 (65535 if
none). The LLR is

``llr = clamp((min1 - min0) >>> LLR_SHIFT, -127, 127)``

positive where bit 0 is the more likely. An RE gives ``nl * md`` LLRs: layer
0's bits ``b0..b(md-1)``, then layer 1's. Every candidate is counted, so the
minima do not depend on which lane evaluated it.

Detection quality
-----------------

The reference model's check (``model/check_model.py``) measures the bit-error
rate (BER) of the model's LLRs on generated slots and holds each setting to
the limit below. A bit counts as an error where its LLR has the wrong sign or
is 0. Every setting runs 3 slots at an SNR of 30 dB per desired layer. The
desired transmitter has 2 subchannels (RBs 0 to 19 at ``SUBCH_SIZE`` 10) and
DMRS pattern 0 (symbols 3 and 10), with ``PSCCH_RB`` 10 and the default
configuration otherwise. The interferer has one layer on the same RBs and the
pattern given in the table: pattern 1 (symbols 1, 6 and 11) shares no symbol
with the desired transmitter, pattern 0 shares both and pattern 2 (1, 4, 7
and 10) shares symbol 10. Each transmitter's channel on each antenna and
layer has three taps at 0, 40 and 110 ns with powers of 0.6, 0.3 and 0.1,
drawn anew for each slot and constant over it. A desired layer has a power of
``2048^2`` per antenna in grid units, and the interferer's gain is given
against it. Setting 11 puts both transmitters on pattern 2 and the
interferer on RBs 10 to 29, so that its PSCCH meets desired data. Setting
12 lowers the whole grid, signal and noise, 25 dB below that power, and
setting 13 raises it 12 dB above, so that with its 0 dB interferer the grid
has an RMS of about 8,192 per part. Slot
``s`` of setting ``i`` (counted from 0) draws from seed
``100*(i+1) + s``, with scrambling identities ``100 + s`` (desired) and
``200 + s`` (interferer).

A limit is the BER that a two-antenna receiver should reach at 30 dB for its
layer count and interferer: 1e-3 for one layer alone, 5e-3 for two layers
alone or one layer with a QPSK interferer, and 2e-2 for two QPSK layers with a
QPSK interferer, where three streams share two antennas. Where the genie comes
near that value, the limit is raised to about twice the genie's BER. The genie
is the model's own detector given the true channels and the true noise
covariance. It enumerates the interferer wherever the interferer sends (its
PSCCH included) and the transmission's mode enumerates it. A limit is never raised to let the model pass.

+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| No.| Layers | Desired           | Interferer| Gain    | Int.  | Limit and basis              | BER     | Genie   |
|    |        | modulation        |           | (dB)    | DMRS  |                              |         |         |
+====+========+===================+===========+=========+=======+==============================+=========+=========+
| 0  | 1      | QPSK              | none      |         |       | 1e-3, one layer              | 0       | 0       |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 1  | 1      | 16QAM             | none      |         |       | 1e-3, one layer              | 2.5e-4  | 3.6e-5  |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 2  | 2      | QPSK              | none      |         |       | 5e-3, two layers             | 0       | 0       |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 3  | 2      | 16QAM             | none      |         |       | 5e-3, two layers             | 0       | 0       |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 4  | 1      | QPSK              | QPSK      | 0       | 1     | 5e-3, one layer and QPSK     | 0       | 0       |
|    |        |                   |           |         |       | interferer                   |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 5  | 1      | 16QAM             | 16QAM     | 0       | 1     | 2e-2, twice the genie,       | 4.3e-4  | 6.7e-3  |
|    |        |                   |           |         |       | rounded up                   |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 6  | 2      | QPSK              | QPSK      | 0       | 1     | 2e-2, three QPSK streams     | 7.9e-3  | 0       |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 7  | 2      | 16QAM             | 16QAM     | 0       | 1     | 1e-1, twice the genie,       | 4.3e-2  | 4.7e-2  |
|    |        |                   |           |         |       | rounded up                   |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 8  | 1      | QPSK              | QPSK      | 0       | 0     | 5e-3, one layer and QPSK     | 7.1e-5  | 0       |
|    |        |                   |           |         |       | interferer                   |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 9  | 2      | QPSK              | QPSK      | 0       | 0     | 2e-2, three QPSK streams     | 0       | 0       |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 10 | 1      | QPSK              | QPSK      | +6      | 2     | 5e-3, one layer and QPSK     | 7.1e-5  | 0       |
|    |        |                   |           |         |       | interferer (design review    |         |         |
|    |        |                   |           |         |       | R13)                         |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 11 | 1      | QPSK (pattern 2)  | QPSK, RBs | 0       | 2     | 5e-3, one layer and QPSK     | 7.9e-5  | 0       |
|    |        |                   | 10-29     |         |       | interferer (design review    |         |         |
|    |        |                   |           |         |       | D1)                          |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 12 | 1      | QPSK, grid at     | QPSK      | 0       | 1     | 5e-3, one layer and QPSK     | 0       | 0       |
|    |        | -25 dB            |           |         |       | interferer (design review    |         |         |
|    |        |                   |           |         |       | D2)                          |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+
| 13 | 1      | 16QAM, grid at    | 16QAM     | 0       | 1     | 4e-2, twice the genie,       | 4.0e-3  | 1.6e-2  |
|    |        | +12 dB            |           |         |       | rounded up (design review    |         |         |
|    |        |                   |           |         |       | D3)                          |         |         |
+----+--------+-------------------+-----------+---------+-------+------------------------------+---------+---------+

The BER and genie columns come from the model check at commit c242edb
(``python3 model/check_model.py``, pinned to one CPU, about 6 minutes). It
meets all 14 limits, and settings 0 to 12 read as they did at commit
ab3bbc9. Setting 13 read 4.2e-2 while the residual was clamped to 14 bits,
because the clamp clipped the interferer's data in the covariance word at
this power (Run 7: detection quality of the reference model), and the
16-bit residual of *Covariance estimation* closed it. Settings 11
and 12 fail on the model before design review D1 and D2 were fixed (7.0e-3
and 2.1e-1). Setting 10 is the case of design review R13: with a strong
interferer on a pattern that shares one symbol, the REs of symbol 3
take the interferer from the covariance word and those near symbol 10
enumerate it with the estimate of the shared rounds. The check also reports
eight settings without a limit (weaker and stronger interferers, an
interferer that the descriptor leaves out, 64QAM and two folded cases).

Schedule
--------

Transmissions are processed one at a time, in descriptor order, with the
configuration that the core holds when the transmission starts. One
transmission's processing is a loop over its symbols ``l = 1..last``:

1. Every desired DMRS symbol (in ascending order) that a detected RE of
   symbol ``l`` uses and that is not yet processed is processed: it waits
   until that symbol of the transmission's slot is in the grid store, the
   estimator writes it, with the interferer's estimate in three rounds where
   the symbol is shared, and the covariance estimator then writes its
   covariance.
2. Symbol ``l`` waits until it is in the grid store, and its REs are issued
   to the per-RE unit, one RE each ``T`` cycles.

A transmission ends when its last record has left the LLR packer's queue.
Its last beat may still wait behind ``llr_ready`` while the next
transmission starts. A descriptor with a
desired subchannel count of 0, or one whose allocation holds no detected RE,
ends at once and gives no LLRs. Because the
channel and covariance memories hold one transmission's estimates and a
transmission starts only after the one before it ends, no transmission's
estimates are overwritten while they are still read.

A DMRS symbol takes one pass of the estimator and one of the covariance
estimator over its span, at one pair a cycle after the read latency. A shared
symbol takes eight passes (the first estimate, two per round and the
covariance), and each waits for the last write of the one before, about
2,600 cycles over the full band. An interferer symbol that is not shared
takes none. A transmission with two shared symbols over the full band
therefore spends about 3,900 cycles more on DMRS than without the rounds,
against 25,728 cycles of detection at up to 32 candidates and 411,648 at
512, and the slot budget of *Throughput* still holds.

Each issued RE holds one credit of the LLR packer's queue (16 entries) until
its LLRs leave the queue, so the pipeline between the issue point and the
packer never stalls. ``llr_ready`` low stops the issue of REs once the
credits are spent. With ``llr_ready`` high, the time that a credit takes to
come back bounds the lane count (see *Throughput*).

Throughput
~~~~~~~~~~

In steady state, with ``llr_ready`` high, an RE takes
``T = max(4, C / LANES)`` cycles. The block is built with 8 lanes, so ``T``
is 4 cycles up to 32 candidates and 8, 16, 32 and 64 cycles at 64, 128, 256
and 512 candidates. The lane array counts the RE's slots from its mode (four
slots up to 32 candidates and ``C / 8`` above), and the fetch spaces the
issue by the ``T`` of the transmission, so the two always agree. Two layers
double ``C``, and a folded interferer leaves ``Qe = 1``. An RE that folds the
interferer in the interferer's PSCCH keeps the count and the cycles of its
transmission. Below 32 candidates some lanes and slots hold no candidate.
They give the saturated metric, which never changes a minimum.

A full slot of 51 RBs with DMRS in symbols 3 and 10 and the default PSCCH has
6,432 detected REs. At the 689.6 ps period its detection takes:

+-----------------+--------------+-------------+-------------+
| Candidates      | ``T``        | Cycles      | Time (us)   |
+=================+==============+=============+=============+
| 4 to 32         | 4            | 25,728      | 17.7        |
+-----------------+--------------+-------------+-------------+
| 64              | 8            | 51,456      | 35.5        |
+-----------------+--------------+-------------+-------------+
| 128             | 16           | 102,912     | 71.0        |
+-----------------+--------------+-------------+-------------+
| 256             | 32           | 205,824     | 141.9       |
+-----------------+--------------+-------------+-------------+
| 512             | 64           | 411,648     | 283.9       |
+-----------------+--------------+-------------+-------------+

HARQ feedback timing leaves one slot (500 us) to detect a slot, so the block
keeps up with a full band at every candidate count. The sign-off goal
``slot_detect_us_512`` takes the measured cycles per RE at 512 candidates
times 6,432 REs and the period, and must stay at or below 500 us. The
bench's ``workload`` run measures 64.000 cycles an RE there, which gives
283.9 us (Run 15: eight lanes). At 512 candidates even every RE of
symbols 1 to 12 (7,344) would take 324.1 us. The DMRS time of each
transmission comes on top, as described below.

Each credit of the LLR packer's queue can be used again ``T + LANES + 46``
cycles after the issue of its RE, when ``llr_ready`` is high:

+------------------------------------------------------+---------------+
| Step                                                 | Cycles        |
+======================================================+===============+
| Into the per-RE unit's input register                | 1             |
+------------------------------------------------------+---------------+
| Through the per-RE unit                              | 32            |
+------------------------------------------------------+---------------+
| The RE's further slots in lane 0                     | ``T - 1``     |
+------------------------------------------------------+---------------+
| Down the chain to the last lane                      | ``LANES - 1`` |
+------------------------------------------------------+---------------+
| Lane stages to the last lane's final minima          | 7             |
+------------------------------------------------------+---------------+
| The merge's four quarters and its record register    | 5             |
+------------------------------------------------------+---------------+
| In the packer's queue                                | 1             |
+------------------------------------------------------+---------------+
| Credit returned, then the count updated              | 2             |
+------------------------------------------------------+---------------+

The sixteenth RE after an RE needs that RE's credit, so one RE every ``T``
cycles needs ``16 T >= T + LANES + 46``. The tightest case is ``T = 4``,
which allows at most 14 lanes. At 8 lanes a credit comes back 58 cycles
after its issue, six cycles before it is needed, and no RE waits. At 16
lanes it would come back after 66 cycles, and every 16th RE would wait two
cycles (4.125 cycles an RE on average up to 64 candidates). A pipeline stage
added between the issue and the queue's exit uses up one of the six spare
cycles at 8 lanes.

The rule of one RE every ``T`` cycles holds within a symbol. No RE is issued
while a DMRS symbol is processed, so a transmission of ``N`` detected REs
takes its DMRS time on top of ``N * T`` cycles of detection. The DMRS time
is the sum of the jobs of the desired DMRS symbols that its REs use. A job
is the estimator's passes over the symbol's spans, one cycle more, and then
one covariance pass over the desired span. An estimator pass takes the
cycles given in *Shared DMRS symbols*, and a covariance pass over ``n`` pairs
from pair ``p0`` takes five more, ``n + p0 div 8 + p0 mod 8 + 24``. A symbol
that is not shared has one estimator pass. A shared symbol has seven, four
over the desired span and three over the interferer's.

The table works this out for two transmissions of one QPSK layer over the
full band (``SUBCH_SIZE`` 17, subchannels 0 to 2) with the default PSCCH, so
``C = 4`` and ``T = 4`` at every lane count. A DMRS symbol in the PSCCH
symbols leaves out the 10 PSCCH RBs (``p0 = 60``, ``n = 246``, an estimator
pass of 276 cycles and a covariance pass of 281), and one after them spans
the full band (``p0 = 0``, ``n = 306``, 325 and 330 cycles).

+------------------------------+-------+-----------+-----------------------------+--------+--------+
| Transmission                 | REs   | Detection | Jobs (estimator +           | DMRS   | Sum    |
|                              |       |           | covariance)                 |        |        |
+==============================+=======+===========+=============================+========+========+
| No interferer, and pattern 0 | 6,432 | 25,728    | Symbol 3: 277 + 281.        | 1,214  | 26,942 |
| (3, 10) for both             |       |           | Symbol 10: 326 + 330.       |        |        |
+------------------------------+-------+-----------+-----------------------------+--------+--------+
| A 256QAM interferer on the   | 5,820 | 23,280    | Symbol 1: 1,933 + 281.      | 10,032 | 33,312 |
| same RBs, folded, and        |       |           | Symbols 4, 7 and 10: 2,276  |        |        |
| pattern 2 (1, 4, 7, 10) for  |       |           | + 330 each.                 |        |        |
| both, so every symbol is     |       |           |                             |        |        |
| shared                       |       |           |                             |        |        |
+------------------------------+-------+-----------+-----------------------------+--------+--------+

The first transmission takes 4.19 cycles an RE. The second takes 5.72
(1.43 ``T``), of which 1.72 are DMRS time. With pattern 0 the job of symbol 3
comes before the first RE and that of symbol 10 before symbol 4, whose PSCCH
RBs leave symbol 3 out. With pattern 2 the job of symbol 1 comes first, and
those of symbols 4, 7 and 10 before symbols 3, 6 and 9.

When the transmission's grid is stored before its descriptor arrives and
``llr_ready`` is high, it takes the sum in the table from the descriptor to
its last LLR beat. The scheduler's set-up, its hand-offs between jobs and
symbols and the latency from an RE's issue to its beat come on top, and
together they must stay within 1% of the sum (269 and 333 cycles). The DMRS
time and the detection time that the LLR stream shows must each lie within
the same number of cycles of their figures. These figures are for 8 lanes.
At 16 lanes the detection time is N x 4.125 cycles, and the 1% applies to
that sum.

The testbench run ``transmission`` (RTL of commit 25f565f, 8 lanes) counts
27,108 cycles for the first transmission, of which 1,369 are DMRS time and
25,739 detection, and 33,497 for the second. Every regular gap of its LLR
stream is 32 cycles, one RE every 4 cycles (Run 15: eight lanes).

Grid store and slots
--------------------

The grid store holds symbols 1 to 12 of one slot: word ``w = 306*(l-1) + p``
in macro ``w mod 16`` at address ``w div 16``. Each stored symbol carries a
tag: the slot number it belongs to and a valid flag. The tag of symbol ``l``
becomes invalid when the writer writes the first beat of ``l``, and takes the
writer's slot when the writer has written all 306 beats of ``l``. A
transmission of slot ``X`` may use symbol ``l`` only while its tag is valid
and equal to ``X``.

The scheduler keeps an *open slot* ``D``: the slot of the transmissions being
processed. The writer's slot ``W`` is the slot of the latest ``grid_first``.
The writer must not overwrite symbol ``l`` of slot ``D`` while slot ``D`` is
open and still needs ``l``. It holds ``grid_ready`` low at the first beat of
such a symbol. Slot ``D`` needs symbol ``l`` when ``l >= hold_from``, where
``hold_from`` is 1 while any descriptor of slot ``D`` other than the active
one waits in the queue, or the last-flagged descriptor of slot ``D`` has not
started, and otherwise the lower of the symbol that the active transmission is
detecting and its lowest DMRS symbol not yet processed.
A ``grid_first`` also clears every tag that carries its slot number, so an
earlier pass of that slot number is never taken for new data. If a
``grid_first`` of the open slot's number comes while one of its transmissions
runs, that transmission's LLRs are undefined from then on. Slot ``D``
closes when its last-flagged descriptor ends, or when no
descriptor of slot ``D`` is active or at the head of the queue for
``RELEASE_WAIT * 256`` cycles. The interface document gives the descriptor
rule that goes with this.

If a symbol that an active transmission needs can no longer arrive, because
the writer has moved on to another slot, the transmission does not wait for
it, and its LLRs from that symbol are undefined. This happens only when a
slot is cut short by an early ``grid_first``. With gaps in the grid stream,
``grid_ready`` can fall one beat before the held symbol.

When a slot's descriptors arrive before its symbol 12 is written and its
detection takes less than one slot, the writer never holds ``grid_ready``
low. At 8 lanes a full band takes less than one slot at every candidate
count (*Throughput*). Where the transmissions of one slot together take
longer, for example two full-band transmissions at 512 candidates (more
than 567 us), the writer holds ``grid_ready`` low on slot ``n+1`` while slot
``n`` is detected. Descriptors of slot ``n+2`` that reach the head of the
queue in that time match neither the open slot nor the writer's slot, so
they are dropped and counted in ``DROP_COUNT``.

Memories
--------

+--------------------+--------------------------+----------------------------+------------------------------------+
| Memory             | Macros                   | Word                       | Address map                        |
+====================+==========================+============================+====================================+
| Grid               | 16 x ``fakeram_256x128`` | 2 subcarriers x 2 antennas | ``w = 306*(l-1) + p``, macro       |
|                    |                          | x 32 bits                  | ``w mod 16``, address ``w div 16`` |
+--------------------+--------------------------+----------------------------+------------------------------------+
| Desired channel    | 5 x ``fakeram_256x128``  | 2 layers x 2 antennas x    | ``w = 306*d + p``, macro           |
|                    |                          | 32 bits                    | ``w mod 5``, address ``w div 5``   |
+--------------------+--------------------------+----------------------------+------------------------------------+
| Interferer channel | 5 x ``fakeram_256x64``   | 2 antennas x 32 bits       | as the desired channel, with the   |
|                    |                          |                            | desired transmitter's ``d``        |
+--------------------+--------------------------+----------------------------+------------------------------------+
| Covariance         | 1 x ``fakeram_256x64``   | ``a``, ``c`` at 14 bits,   | ``w = 51*d + rb``                  |
|                    |                          | ``bI``, ``bQ`` at 15 bits, |                                    |
|                    |                          | ``x`` at 4 bits            |                                    |
+--------------------+--------------------------+----------------------------+------------------------------------+

A 32-bit complex field holds I in its low 16 bits and Q in its high 16 bits.
A grid word holds, from bit 0: subcarrier ``2p`` antenna 0, ``2p`` antenna 1,
``2p+1`` antenna 0, ``2p+1`` antenna 1, as the grid beat does. A desired
channel word holds layer 0 antenna 0, layer 0 antenna 1, layer 1 antenna 0,
layer 1 antenna 1. An interferer word holds antenna 0, antenna 1. A
covariance word holds ``a`` in bits 0 to 13, ``c`` in 14 to 27, ``bI`` in 28
to 42, ``bQ`` in 43 to 57 and ``x`` in 58 to 61, and bits 62 and 63 are
written as 0. The exponent needs no reset, because a word is read only after
the transmission has written it.

Each macro is single-ported, and reads return the old word when a write hits
the same address. Every macro input comes from a flip-flop, and every read
word is captured in a flip-flop with at most one 2:1 selection between. The
kit's macro model ORs a write into the old word, so the project's own model
(``tb/models``) replaces it in simulation: a write stores the word, a read
returns the word before any write of that cycle, and ``rd_out`` holds while
``ce_in`` is low. The model also stops a simulation at a clock
edge with ``ce_in`` low (after the macro's first two edges), since every
macro's clock gate passes an edge only in a cycle that accesses it; a scan
shift clocks the macros through the gates' test pin and turns this off with
``+sram_clock_free``.

Read latencies, from the request to the captured word, are 5 cycles for the
grid store (from the grant), 6 for the channel memories and 3 for the
covariance memory. The grid store grants port B (the RE fetch) only while
port A (estimator and covariance) does not request.

The writer has priority on the grid macros. A read that meets a write on the
same macro waits a cycle. Within the core only one reader works at a time,
because estimation, covariance and detection are sequential.

Units
-----

+-----------------------------+----------------------------------------------------------------+
| Module                      | Job                                                            |
+=============================+================================================================+
| ``iad_grid_writer``         | Accept beats, count symbols, tag symbols, hold ``grid_ready``  |
+-----------------------------+----------------------------------------------------------------+
| ``iad_grid_store``          | The 16 grid macros, write and read ports, read arbitration     |
+-----------------------------+----------------------------------------------------------------+
| ``iad_descriptor_queue``    | Four-entry descriptor queue                                    |
+-----------------------------+----------------------------------------------------------------+
| ``iad_scheduler``           | Slot and descriptor rules, DMRS and detection order, RE issue  |
+-----------------------------+----------------------------------------------------------------+
| ``iad_dmrs_sequence``       | Gold sequence from ``c_init``, two bits a cycle                |
+-----------------------------+----------------------------------------------------------------+
| ``iad_channel_estimator``   | Despreading, rounds of a shared DMRS symbol, smoothing, the    |
|                             | channel macros and their read port                             |
+-----------------------------+----------------------------------------------------------------+
| ``iad_covariance``          | Residuals, per-RB accumulation, the word's exponent, the       |
|                             | covariance macro                                               |
+-----------------------------+----------------------------------------------------------------+
| ``iad_whitening``           | Word expansion, fold, normalization, whitening and triangular  |
|                             | factors                                                        |
+-----------------------------+----------------------------------------------------------------+
| ``iad_rsqrt``               | Reciprocal square root with its ROM                            |
+-----------------------------+----------------------------------------------------------------+
| ``iad_candidate_lane``      | One candidate a cycle, slicing, per-bit running minima         |
+-----------------------------+----------------------------------------------------------------+
| ``iad_lane_merge``          | Minima merge at the end of the chain, LLRs                     |
+-----------------------------+----------------------------------------------------------------+
| ``iad_llr_packer``          | LLR queue, 16 LLRs a beat, first and last beats, credits       |
+-----------------------------+----------------------------------------------------------------+
| ``iad_ring_node``           | Ring protocol, registers, snapshot, ring side of the crossings |
+-----------------------------+----------------------------------------------------------------+
| ``iad_config_sync``         | Core side of the crossings, configuration applied between      |
|                             | transmissions                                                  |
+-----------------------------+----------------------------------------------------------------+
| ``iad_sram_256x128``,       | The only modules that name macros or kit cells                 |
| ``iad_sram_256x64``,        |                                                                |
| ``iad_clock_gate``,         |                                                                |
| ``iad_sync``,               |                                                                |
| ``iad_reset_sync``          |                                                                |
+-----------------------------+----------------------------------------------------------------+

The lanes form a chain. An RE's constants enter lane 0 and move one lane per
cycle, so lane ``j`` starts an RE one cycle after lane ``j-1``. The RE's
cycles form slots of ``LANES`` candidates, and each ordering has slots of
its own: ordering 0 from slot 0, and ordering 1 from slot
``C / (2 * LANES)``, or from slot 1 where all of an ordering's candidates fit
one slot. Lane ``j`` takes candidate ``j`` of each slot, so it holds the
constants of one ordering at a time. At the end of an RE each lane merges its minima with
those arriving from the lane before it and passes the result on, so no bus
fans out to every lane. Each lane's running-minimum compare-select closes in
one cycle. Everything else is feed-forward. The per-RE unit takes one RE
every four cycles at most, and lane 0 holds the next RE's constants while it
finishes the current one, so the lanes start the next RE in the cycle after
they finish.

``LANES`` is a parameter of ``iad`` and a power of two, because the chain
gives each ordering its own slots: where all candidates of an RE fit one
slot, ordering 1 takes the second. Every power of two divides every
candidate count above it, so each keeps the RE within 5% of
``max(4, C / LANES)`` cycles. In the range that the requirements allow (6 to
20) that leaves 8 and 16, and the sign-off limits hold the lane count to
that range.

The block is built with 8 lanes. At 16 lanes the packer's credits would not
come back in time (*Throughput*), and at about 10,400 synthesized cells a
lane the block would come to about 262,000 cells, above the 225,000
(1.5 x 150,000) that the size check allows. The first synthesis gave
324,911 cells at 16 lanes and 199,005 at 8, before the units were reduced
(size-reduction record).

The planned size is that of the synthesis at 8 lanes (commit 25f565f, Run
15: eight lanes): 178,785 cells, of which 27,080 are registers and 27
are the macros, and 58,116 um2 of cell area, of which the macros take
33,708 um2. The per-RE unit needs 28 multipliers to take one RE every four
cycles, and each lane evaluates one candidate a cycle, so the per-RE unit
and the eight lanes make up three quarters of the cells. Each unit is at the
size that its job and the 1.45 GHz clock need. Note that one sign-off level
was found to take about 110,000 synthesized cells on the sign-off machine,
and no whole sign-off run has been made at 178,785, so its time and memory
are not known. At one lane the routed block had 1.18 times the synthesized
cells (124,619 standard cells against 105,963, Run 14: the 16-bit
covariance residual), which would put the block at about 210,000 standard
cells. That figure is an estimate until the layout at eight lanes is built.

The table gives the standard cells of each unit at 8 lanes, from the flow's
attribution of the synthesized netlist read into the floorplan (commit
31fb9e0). Registers, clock gates and macros carry their unit's name, and
every other cell counts to the unit of the nearest named cell. The areas
are those of the floorplan's database and sum to 25,083 um2, against the
24,408 um2 of standard cells in the synthesis report. That difference was
not traced.

+-------------------------------+--------------------------+-------------+
| Unit                          | Cells                    | Area (um2)  |
+===============================+==========================+=============+
| Per-RE unit                   | 48,439                   | 6,444       |
+-------------------------------+--------------------------+-------------+
| Candidate lanes 1 to 7        | 76,122 (10,638 to 11,379 | 10,342      |
|                               | each)                    |             |
+-------------------------------+--------------------------+-------------+
| Candidate lane 0              | 8,071                    | 1,065       |
+-------------------------------+--------------------------+-------------+
| Covariance estimator          | 11,952                   | 1,710       |
+-------------------------------+--------------------------+-------------+
| Channel estimator             | 11,081                   | 1,676       |
+-------------------------------+--------------------------+-------------+
| Scheduler with the RE fetch   | 6,119                    | 967         |
+-------------------------------+--------------------------+-------------+
| LLR packer                    | 4,682                    | 958         |
+-------------------------------+--------------------------+-------------+
| Grid store                    | 4,350                    | 771         |
+-------------------------------+--------------------------+-------------+
| Lane control                  | 2,400                    | 341         |
+-------------------------------+--------------------------+-------------+
| Lane merge                    | 1,950                    | 284         |
+-------------------------------+--------------------------+-------------+
| Descriptor queue, ring node,  | 3,519                    | 525         |
| grid writer, config sync      |                          |             |
+-------------------------------+--------------------------+-------------+
| Resets, test, clock and       | 73                       |             |
| unreached                     |                          |             |
+-------------------------------+--------------------------+-------------+
| Total                         | 178,758                  | 25,083      |
+-------------------------------+--------------------------+-------------+

Lane 0 is smaller than the others because it takes its slot marks and its
ordering's terms from the lane array without registers of its own, and the
minima that enter it are constants.

The covariance word's exponent, the rounds of shared DMRS symbols and the
zero interferer estimate were first estimated at about 4,300 cells from the
logic listed below. The flow's synthesis of the RTL of commit dded37c gives
103,916 cells at 1 lane, against 96,533 for the RTL of commit 797779f. By the
flow's own attribution of the scan netlist's cells to units, the channel
estimator grows from 7,302 to 11,239 cells, the covariance estimator from
7,797 to 10,876, the scheduler with the RE fetch from 5,696 to 6,081 and the
per-RE unit from 49,280 to 49,683.

+-----------------------------+------------------------------------------------------+--------+-------------+
| Module                      | Added logic                                          | Cells  | Cycles      |
+=============================+======================================================+========+=============+
| ``iad_channel_estimator``   | Other transmitter's channel word and DMRS bits       | 1,900  | +2 per pass,|
|                             | (second sequence generator), its DMRS term, subtract |        | +1 per job  |
|                             | and ``sat_16`` before despreading, round control     |        |             |
+-----------------------------+------------------------------------------------------+--------+-------------+
| ``iad_covariance``          | Accumulators of 26 and 27 bits and product registers |  1,600 | +1 per pass |
|                             | of 24, the word's exponent and rounding, the         |        |             |
|                             | interferer's DMRS term in the residual of a shared   |        |             |
|                             | symbol with its sequence generator                   |        |             |
+-----------------------------+------------------------------------------------------+--------+-------------+
| ``iad_whitening``           | Word expansion, fold and normalization 6 bits wider  |    650 | none        |
+-----------------------------+------------------------------------------------------+--------+-------------+
| ``iad_scheduler``,          | Shared-symbol rounds, the shared test and the zero   |    150 | none        |
| ``iad_re_fetch``            | interferer estimate                                  |        |             |
+-----------------------------+------------------------------------------------------+--------+-------------+

A stand-alone synthesis of the two estimators (the synthesis script with a
clock on ``clk`` alone and no port delays) puts the estimator at 9,619 cells
against 6,555 at commit dc59341 and the covariance estimator at 11,059
against 9,056, so the rounds add about 5,100 cells to these two units instead
of the 3,500 listed. The interferer's word of a desired pass is routed into
the estimator's desired answer register, and each antenna has its own copy of
the term's signs, so that the DMRS term starts from flip-flops with no select
in front of its adders. Against the synthesis target the estimator's worst
path, into the halved term, then misses by 0.7 ps (36.4 ps before the change,
on the group estimate), and the covariance estimator's by 20.0 ps (25.7 ps
before, in the squares). By the synthesis's own estimate of the layout, both
meet the full clock, by 15 and 11 ps.

The estimator's two added stages lengthen each of its passes by two cycles,
and the set-up of each pass from the job's registers adds one cycle to a job.
The covariance estimator's added stage lengthens its pass by one cycle.
Neither changes a loop. The lanes, the packer, the ports and
the 27 macros do not change. A core reset returns the round counter to its
idle value with the estimator's other state, and the second sequence
generators reset as the first ones do.

Clocks, resets and modes
------------------------

+--------------+--------------------------+-------------------------------------------+
| Clock        | Period                   | Domain                                    |
+==============+==========================+===========================================+
| ``clk_core`` | 689.6 ps (1.45 GHz)      | everything except the ring node           |
+--------------+--------------------------+-------------------------------------------+
| ``clk_ring`` | 4 ns (250 MHz),          | ring node and configuration registers     |
|              | asynchronous             |                                           |
+--------------+--------------------------+-------------------------------------------+

Each reset port passes a two-stage synchronizer in its own domain, and the
synchronized reset is used synchronously by every other register. While a
domain's synchronized reset is asserted, its ready and valid outputs are held
low from the synchronizer's output register. Every clock gate's enable is
ORed with its domain's synchronized reset, so registers behind a closed gate
are reset too. Each macro has a clock gate of its own in its wrapper, opened
by the macro's registered chip enable alone, because the macro's clock pin
draws power on every edge whether or not the macro is enabled, and a macro
needs no reset. Each reset also reaches the other domain through a reset
synchronizer there, which clears that side's handshake registers. The
interface document gives what each reset clears and its minimum length.

The only crossings are the configuration transfer (ring to core) and the
status transfer (core to ring). Each is a four-phase request and acknowledge
handshake with two-stage synchronizers, with the data held stable from before
the request until the acknowledge.

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both
are 1, and both clocks run at 10 ns. ``scan_mode`` takes the domain resets
straight from the ports, and ``scan_en`` enables every clock gate. The block
has 16 scan chains of balanced length, stitched by location after the first
global placement. The ``clk_ring`` registers form the head of chain 15,
followed by a lockup latch and then ``clk_core`` registers. No chain ends on a
synchronizer's first stage, and the reset synchronizers are not scanned.

Floorplan
---------

The core is sized so that standard cells, taps and macros fill 60% of it at
the start of placement, with a 1.6:1 outline and the long edge to the
north. The synthesis at eight lanes gives 27,067 um2 of cells with scan
flip-flops, about 412 um2 of taps and 33,708 um2 of macros, so the core is
403.92 x 252.72 um on the row and site grid (59.9% planned fill, ratio
1.598), in a die of 408.24 x 257.04 um. The RTL is frozen at commit
25f565f, which sets ``LANES`` to 8, and the outline is fixed with it. A
later RTL change needs a reason from a report, a review or a failing test,
and raises the fill instead of moving the outline. The floorplan check
allows a fill of 57% to 70%.

+------------------+--------------------------------------------------------------+
| Region           | Contents                                                     |
+==================+==============================================================+
| Grid bank        | The 16 grid macros, two rows of four face-to-face pairs      |
|                  | (FN on the left, N on the right), from the west and south    |
|                  | core edges to x = 196.4 um and y = 174.48 um                 |
+------------------+--------------------------------------------------------------+
| Channel bank     | The 5 desired-channel, 5 interferer-channel and covariance   |
|                  | macros in one row of four face-to-face pairs, flush with the |
|                  | east and south edges, from x = 211.8 um to y = 86.2 um       |
+------------------+--------------------------------------------------------------+
| North-west       | The 78 um above the grid bank: ring node and grid writer in  |
|                  | the west, scheduler and per-RE unit toward the middle, the   |
|                  | descriptor queue under its pins                              |
+------------------+--------------------------------------------------------------+
| Lanes            | Eight strips side by side above the channel bank, lane 0 in  |
|                  | the west beside the per-RE unit and lane 7 at the east edge, |
|                  | with the merge and packer above them under the LLR pins      |
+------------------+--------------------------------------------------------------+
| Between          | Estimators and the rest of the per-RE unit, in the band      |
|                  | between the channel bank and the lanes and in the channels   |
+------------------+--------------------------------------------------------------+

The grid bank and the per-RE unit between the macro banks follow the plan
of the one-lane block. The channel bank lies in one row, not two, because
eight lanes need about 21,000 um2 at the lanes' planned density, which the
54 um strip above two rows of macros could not give them beside the
control units. In one row the channel bank leaves the north-east free for
the lanes above it, under the LLR pins.

A pair is two 16.72 um macros with a 15.12 um channel between their pin
edges, 48.56 um in all, so four pairs take 194.24 um. The channel holds the
macros' input and output registers, 128 read bits and 128 write bits on
each side, at the M4 pin pitch of 0.288 um along 84 um. Macros are placed in
N or FN only, because their pins lie on M4 along one vertical edge, and a
macro abuts its neighbour only on its side without pins. Stacked macros
keep eight rows (2.16 um) apart, because macros that touch top to bottom
break the M4 spacing rule with their edge shapes. Cells keep a halo of
0.54 um from every macro. The gap between two stacked macros holds no cell,
tap or fill: its four rows lie between two macros' grids and would draw
their current from them poorly, so a hard blockage covers it and its rows
are cut after global placement. In the channel bank the three slots of two
stacked 256x64 macros, which draw 4 mW against 3 mW for a 256x128 macro,
take the west side of their pairs, where the VDD feed columns cross them
(see *Power grid*).

The lanes form a chain, so each lane is placed in a strip of its own, as
wide as its share of the lanes' cell area, at a density of 60% at the start
of placement. The chain's links cross the long sides of the strips, and a
lane's running minimum stays within its strip. The merge and packer take a
box of their own under the LLR pins, so that the ``llr_ready`` input path
stays short. The strips and the box hold only at global placement, so that
repair and clock buffers find room beside their lanes.

North-edge pins are on M5 in the order grid, descriptor, LLR from west to
east, each stream spread evenly over its span in the neighbours' order (see
the integration notes): the grid stream over the grid bank, the descriptor
over 50 um beside it, and the LLR stream over the last 100 um. The
descriptor port's registers are kept in the top 8.64 um of the core under
the descriptor pins. The ring pins, ``clk_ring`` and ``rst_ring_n`` are on
the west edge (M4) above the grid bank, ``clk_core`` and ``rst_core_n`` at
the south in the 15 um between the banks (M5), and the scan ports on the
east edge above the channel bank (M4). Signals route on M2 to M7.

Timing budget
-------------

At SS the 689.6 ps period less 20 ps of setup uncertainty, about 54 ps of
clock-to-output and 48 ps of setup of the scan flip-flop, and the 5% late
derate leaves about 540 ps for logic and wire. Synthesis aims 80 ps inside
the period, because it sizes every path to just meet its clock and layout
then adds wires and buffers. A macro read takes 218 ps in its typical view,
240 ps with the 10% derate, so a path from a macro may cross its channel and
one 2:1 selection before its capture register. Port paths meet one register
inside the port: the input budgets (275 ps grid, 380 ps descriptor, 345 ps
LLR ready) leave at least 300 ps, which a short wire to the register fills.

The ``clk_core`` tree is held to 60 ps of skew at SS, measured on the routed
block over every register and macro clock pin, propagated and without the
derates. The plan first gave 25 ps, a figure taken before the tree had its
units' clock gates and the macros their own. The skew serves only the paths
between registers, and those are timed with the built tree at sign-off, so
the budget is set by what the paths can give up. The tree builder
balances each unit's gated branch as one sink, so the tree stage evens
out the built tree once more with the gates' own branches in view (Run 13:
the core tree evened out after the macros' gates are hung). The channel estimator's gated branch, which
spreads over the east half, arrived up to 60 ps after the mean before
that step. What skew is left lies between gated branches that exchange
little data, and every path meets setup at SS and hold at SS and FF with
the 20 and 8 ps uncertainties on top. The 60 ps stay under a tenth of the
period, and a tree over them is reworked.

Power grid
----------

Standard cells have M1 rails with M2 followpins. VDD and VSS straps run on
M7, 0.544 um wide with 0.544 um between them, in pairs at a pitch of
5.4 um, and are the block's supply pins. M6 straps, 0.288 um wide, cross
the whole core, rows and macro banks alike. Each is centred on a rail of
its own net: VSS on the VSS rail 12.42 um above the core edge and every
10.8 um above it, VDD on the VDD rail 0.81 um higher. The rails of the
other net lie 0.27 um from a strap's centre, so their via stacks, whose
pads on M6 are 0.054 um tall, keep 0.099 um from the strap against the
0.072 um that the spacing table asks, and no strap blocks a stack of the
other net. At this offset one pair lies in each gap row between stacked
macros. The technology LEF allows no M6 or M7 wire wider than 0.544 um,
and a strap must keep one width along its length, because every shape on
M6 must be a rectangle.

Each feed point lies on one M7 strap, and its current reaches that strap
only where M6 straps of its net cross it. Where the regular pairs miss a
feed row (die y = 28.52, 128.52 and 178.52 um), one more pair is laid on
the rails nearest the row, in the core and over the macros. Each rail has
one more M6 strap in every other pitch, on its rail 5.4 um above a regular
strap of its net: VDD, which has one feed column fewer than VSS (see
below), over the whole core, and VSS over the rows alone, where the lanes'
registers and logic draw most of the logic's current. Beside each feed row
each net has one more strap, on the nearest of its rails that keeps 0.8 um
from the other net's straps (core y = 25.38, 76.68, 125.82, 175.5 and
225.72 um for VSS; 27.27, 77.49, 125.01, 177.39 and 227.61 um for VDD), in
the core and over the macros. Most of the drop is spent within about 10 um
of a feed point, where its whole current still runs in the one M7 strap
and the M6 straps that cross there, so these straps double the M6 metal
that leaves each point.

Rails join M7 through M2-M7 stacks of two cuts where a strap of their net
crosses them. A rail under an M6 strap of its own net can't, because its
stack would meet the strap's own V6 array, so it joins the strap through
M2-M6 stacks of two cuts every 2.16 um. The stacks' M6 pads take about half
of the grid's M6 tracks; at two cuts (against four before) they leave the
M6 budget room for the straps beside the feed rows. A stack carries a few
microamperes (about 230 mA over some 57,000 stacks), which is about 0.1 mV
across two cuts at the kit's via resistances, worked by hand. The M6 straps join M7 at every
crossing, and the macros' M4 supply stripes join M7 through M4-M7 stacks.
Every connect through V6 uses a cut pitch of 0.08 um, which keeps the
deck's 45 nm between V6 cuts. Over each row of macros a macro grid without
halo continues the M6 straps at the core's heights. A strap there covers
one supply stripe of the other net in about every 10.8 um, whose stack is
then left out.

A track counts as taken where a minimum-width wire on it would come closer
to a grid shape than the technology LEF's spacing table allows at that
shape's width (0.072 um beside the straps), with the via-stack pads
counted. The grid takes 19.4% of the M6 tracks and 26.4% of the M7 tracks,
against the limits of 20% and 30% (layout check, commit 351083b).

Static IR drop is judged at SS (limit 18.9 mV, 3% of 0.63 V), with each rail
fed at points on its M7 straps on a 50 um lattice, the VSS lattice 25 um
east of the VDD lattice. The lattices are centred on the die, with a VSS
column and a row of both rails on its centre lines. On the die of
408.24 um the outer VSS columns lie 4 um inside both edges and the outer
VDD columns 29 um inside them, so VDD has eight columns against nine of
VSS (see the integration notes). The macros draw 79 mW of the block's
power as estimates (sign-off power, commit 351083b), so the channel bank's slots of two 256x64 macros
are placed on the VDD columns (see *Floorplan*). The sign-off check on the
routed block of commit 351083b reads 17.8 mV (2.83%) on VDD and 17.3 mV (2.74%) on VSS
at 148.1 mW (Run 17: the gaps between stacked macros kept empty).
Before the straps beside the feed rows, the two-cut stacks and the blocked
gaps, the routed block of commit b315e8f read 2.84% on VDD and 3.02% on VSS
(Run 15: eight lanes).
