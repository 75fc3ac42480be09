Design review
=============

The plan of Blencathra-IAD was reviewed by working concrete cases through it
before any design work. Each finding below gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named as in the testbench's test plan.

Findings
--------

+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| #   | Failing case                             | Severity | Fix                                     | Covered by                   |
+=====+==========================================+==========+=========================================+==============================+
| R1  | A DMRS symbol uses one comb, so the odd  | serious  | Every PSSCH RE is detected, the data    | Bench run ``review``: count  |
|     | subcarrier of each pair carries PSSCH.   |          | REs of a DMRS symbol with that symbol's | and value of every LLR in a  |
|     | With DMRS in symbols 3 and 10 on 10 RBs, |          | own estimates. ``PSSCH_LEN`` is a       | slot with DMRS data REs and  |
|     | 1,200 of 1,320 REs got LLRs. A PSFCH     |          | register and the descriptor has a PSFCH | one with PSFCH               |
|     | slot has three PSSCH symbols fewer.      |          | flag.                                   |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R2  | One DMRS pattern per descriptor: an      | serious  | A pattern index for each transmitter,   | Bench run ``review``:        |
|     | interferer with three DMRS symbols       |          | allocations in subchannels, the pool's  | different patterns for the   |
|     | against a desired one with two is        |          | four patterns in registers; the         | two transmitters             |
|     | despread on data REs.                    |          | descriptor uses 60 of 64 bits.          |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R3  | A (RBs 0-19, interferer B) and B (RBs    | serious  | Transmissions run one at a time, so a   | Bench run ``review``: two    |
|     | 10-29, interferer A) in one slot: B's    |          | transmission's DMRS processing starts   | transmissions, each the      |
|     | DMRS processing overwrote channel words  |          | after every earlier one has finished    | other's interferer           |
|     | that A still read.                       |          | detection.                              |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R4  | An RE takes whole cycles. At 12 lanes    | serious  | ``LANES`` was one of 8, 11, 13, 16, 19; | The locked throughput goals, |
|     | and 64 candidates it takes 6 cycles      |          | it is now a power of two (T1 below).    | and bench run ``sweep`` at   |
|     | against 5.33.                            |          |                                         | every candidate count        |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R5  | A toggle handshake reset from one side:  | serious  | Four-phase handshake; each reset also   | Bench run ``reset_transfer`` |
|     | a core reset during a transfer loses a   |          | clears the other side's handshake       | at every cycle of a transfer,|
|     | write that the ring reads back as        |          | registers; the committed snapshot is    | alone and together, from a   |
|     | delivered.                               |          | resent after a core reset.              | random start state           |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R6  | Registers behind a closed clock gate     | serious  | Every gate's enable is ORed with the    | Four-state simulation after  |
|     | keep a random ``llr_valid`` through      |          | synchronized reset; the minimum reset   | reset; bench access in the   |
|     | reset.                                   |          | length covers the gate latency.         | first cycle after each reset |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R7  | A core reset in mid-slot loses the       | serious  | The descriptor carries its slot; a      | Bench run ``reset_core``:    |
|     | last-flag count, so later descriptors    |          | descriptor for a slot not held is       | reset in mid-slot with the   |
|     | match the wrong slot.                    |          | dropped and counted; ``llr_first``      | FFT and decoder running      |
|     |                                          |          | marks a transmission's first beat.      |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R8  | Ready outputs forced low straight from   | moderate | Reset ports pass a two-stage            | No port-to-port path in      |
|     | an asynchronous reset: a path from an    |          | synchronizer; outputs are forced low    | timing; bench runs that      |
|     | input port to an output.                 |          | from its output register.               | reset in mid-transfer        |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R9  | The M6 share left out the via-stack      | moderate | Pads count as grid shapes; shares       | Track-share script on the    |
|     | pads (20.4% with them). The IR corner    |          | planned at 28% (M7) and 18% (M6); IR    | routed database; sign-off's  |
|     | was not stated.                          |          | drop judged at SS (18.9 mV).            | ir check at SS               |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+

Second review
-------------

A second reading of the plan against sidelink slot structure found five more
cases. Each was settled in the specification before the RTL was written.

+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| #   | Failing case                             | Severity | Fix                                     | Covered by                   |
+=====+==========================================+==========+=========================================+==============================+
| R10 | The PSCCH of a transmission (10 to 25    | serious  | ``PSCCH_RB`` and ``PSCCH_SYM``          | Bench run ``review`` with    |
|     | RBs of its first subchannel, 2 or 3      |          | registers. The desired PSCCH REs give   | PSCCH of both transmitters   |
|     | symbols) was detected as PSSCH and its   |          | no LLRs and no DMRS; DMRS symbols in    |                              |
|     | REs despread as DMRS.                    |          | the PSCCH are left out for those RBs;   |                              |
|     |                                          |          | the interferer is taken as absent on    |                              |
|     |                                          |          | its own PSCCH.                          |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R11 | A slot whose last-flagged descriptor     | serious  | The open slot closes after              | Bench run ``slots``          |
|     | never comes held ``grid_ready`` low for  |          | ``RELEASE_WAIT`` with nothing of it     |                              |
|     | good.                                    |          | queued or active; next-slot             |                              |
|     |                                          |          | descriptors wait instead of dropping.   |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R12 | With a long transmission, slot n+1's     | serious  | The open slot and the writer's slot     | Bench run ``slots``          |
|     | first beat arrives while slot n's        |          | are kept apart; descriptors of either   |                              |
|     | descriptors still wait, and they were    |          | are taken, per-symbol tags gate reads.  |                              |
|     | dropped.                                 |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R13 | With different DMRS patterns, the        | serious  | In the specification and the model, not | Model check setting 10 (and  |
|     | desired DMRS REs carry interferer data,  |          | yet in the RTL: an RE whose covariance  | 4 to 7); open in             |
|     | so the covariance holds h_i h_i^H and    |          | symbol the interferer does not share    | signoff/pending until the    |
|     | whitening suppresses the interferer      |          | takes the interferer from the           | RTL and its cases carry it   |
|     | that the lanes enumerate.                |          | covariance word and does not enumerate  |                              |
|     |                                          |          | it. On a shared symbol the two          |                              |
|     |                                          |          | transmitters are estimated in turns     |                              |
|     |                                          |          | and the interferer's DMRS is removed    |                              |
|     |                                          |          | before the covariance. Slicing and      |                              |
|     |                                          |          | subtracting the other transmitter's     |                              |
|     |                                          |          | data was tried in the model and left    |                              |
|     |                                          |          | out: decisions made with the corrupted  |                              |
|     |                                          |          | first estimate left the interferer's    |                              |
|     |                                          |          | estimate error at -13 to -5 dB, against |                              |
|     |                                          |          | -29 dB from a clean grid.               |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| R14 | After a ring reset or power-up the core  | serious  | A ``COMMIT`` register: only committed   | Bench run ``reset_transfer`` |
|     | ran with reset-value configuration, and  |          | snapshots are sent, a ring reset clears |                              |
|     | a transfer between two register writes   |          | the snapshot and the core's valid flag, |                              |
|     | applied a mixture.                       |          | and a core reset gets the snapshot      |                              |
|     |                                          |          | again.                                  |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+

What was recomputed and found sound: the memory address ranges and macro
area (33,708 um2), the register and macro read budgets at 689.6 ps, the port
budgets, the two one-cycle loops, and the full-slot time at 16 lanes.

Third review
------------

The size reduction changed the lane count, the descriptor port, the lane
slots, the LLR packer's queue, the scheduler's reads and the estimators. A
review of these changes ran all 11 bench runs at 1 lane and four at 8 and 16
lanes (all pass) and traced the descriptor port, the lane slots, the merge,
the packer at a transmission boundary and the RE fetch's words.

+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| #   | Failing case                             | Severity | Fix, or the reason for none             | Test or run                  |
+=====+==========================================+==========+=========================================+==============================+
| T1  | At one lane a full band of 128 or more   | serious  | None: one lane is what the sign-off     | Bench run ``workload``       |
|     | candidates per RE takes longer than a    |          | run's size allows (specification,       | (``grid_ready`` held for     |
|     | slot (2.27 ms at 512), so the FFT is     |          | *Units*). The specification now states  | 615,697 cycles). No run      |
|     | held and descriptors of slot n+2 that    |          | the load that the block sustains and    | reaches the drop, since the  |
|     | reach the queue's head meanwhile are     |          | what happens above it. The locked lane  | bench holds descriptors back |
|     | dropped.                                 |          | goal stays open.                        | until their grid beats.      |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| T2  | The stated size limit (110,000           | moderate | The specification now chooses among the | Size-reduction record        |
|     | synthesized cells) did not single out    |          | values under the limit by the placed    |                              |
|     | one lane: two lanes synthesize to        |          | cells, as for the allowed values.       |                              |
|     | 105,252.                                 |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| T3  | The specification still claimed that the | minor    | Restated with the load at one lane;     | Documents                    |
|     | writer never holds ``grid_ready`` low    |          | the lane slots, the end of a            |                              |
|     | under the planned load, and other        |          | transmission and ``desc_ready`` are     |                              |
|     | statements no longer matched the RTL.    |          | described as built.                     |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+

Review of the detection-quality change
--------------------------------------

The detection-quality change gives the covariance word a shared exponent,
estimates the two transmitters in three rounds on a shared DMRS symbol, and
takes the interferer from the covariance word where the symbol is not shared
(R13). It was reviewed from the requirements and the specification alone,
before its RTL, by working the cases below through the arithmetic, the
schedule and the memories. The timing and cell figures come from a
stand-alone synthesis of each new step, written from the specification, at SS
with LVT cells and the synthesis target of 609.6 ps, the period less 80 ps.
After the findings were written, D1 to D3 were run on the reference model
(commit eae2d89, 3 slots at 30 dB as in *Detection quality*) with descriptors
and grid powers that its check does not hold. That synthesis, the worked
cases and those runs are not kept in the repository.

+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| #   | Failing case                             | Severity | Fix, or the reason for none             | Test or run                  |
+=====+==========================================+==========+=========================================+==============================+
| D1  | The interferer's PSCCH is left           | serious  | Such an RE folds the interferer's       | Checked in the model:        |
|     | unsuppressed where an RE's covariance    |          | estimate of the shared symbol into the  | pattern 2 on both gives a    |
|     | symbol is shared and lies after          |          | covariance, with fi = 0, so its         | BER of 8.5e-2 on symbol 3 of |
|     | PSCCH_SYM. With the default registers,   |          | candidate count and cycles stay as they | RBs 10-19 and none elsewhere |
|     | both transmitters on pattern 2, the      |          | are. The rule goes into *Estimates      | (4.8e-3 in all), pattern 3   |
|     | desired on RBs 0-19 and the interferer   |          | used* in place of the zero estimate for | on both 1.1e-2 in all, all   |
|     | on RBs 10-29, the 120 REs of symbol 3 in |          | the interferer's PSCCH.                 | of it on symbols 1 to 3 of   |
|     | RBs 10-19 use symbol 4. Its word holds   |          |                                         | RBs 10-19. The same          |
|     | the noise alone, and h_i is 0 in the     |          |                                         | descriptors on the model     |
|     | interferer's PSCCH, so the interferer is |          |                                         | before the change gave no    |
|     | neither enumerated nor whitened. Before  |          |                                         | error there. Model check     |
|     | the change the word held the             |          |                                         | setting and bench case with  |
|     | interferer's DMRS. Pattern 3 on both     |          |                                         | these descriptors, to be     |
|     | leaves symbols 1 to 3 so (360 REs), and  |          |                                         | written (every present       |
|     | pattern 0 does at PSCCH_SYM 2. For these |          |                                         | setting puts both            |
|     | REs the two rules of *Estimates used*    |          |                                         | transmitters on the same     |
|     | also disagree.                           |          |                                         | RBs, so their PSCCH RBs      |
|     |                                          |          |                                         | coincide).                   |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D2  | The word's determinant can be negative,  | serious  | P11 and P22 are rounded up and each     | Checked in the model (one    |
|     | although the specification says it never |          | part of P21 toward zero before          | QPSK layer, a 0 dB QPSK      |
|     | is. P21 is floored, so an anti-parallel  |          | accumulation, which keeps every pair's  | interferer on pattern 1): at |
|     | residual grows the magnitude of b while  |          | matrix, and so the sum, positive        | 20, 25 and 30 dB below the   |
|     | P11 and P22 shrink. Residuals r0 = (5,   |          | semidefinite. x is chosen so that the   | nominal power the BER is     |
|     | 0) and r1 = (-5, 0) on six pairs give    |          | rounded-up diagonal is below 2^14. With | 3.3e-2, 3.6e-1 and 5.1e-1,   |
|     | P11 = P22 = 1 and P21I = -2, so x = 0, a |          | this no negative determinant appeared   | every error on an RE whose   |
|     | = c = 6, bI = -12 and a determinant of   |          | in 28,000 words from -40 to +12 dB nor  | word has a negative          |
|     | -108. With a 0 dB interferer's data in   |          | in a sweep of anti-parallel residuals.  | determinant, and 0 at the    |
|     | the word at a received power 20, 25 and  |          |                                         | nominal power. With the fix  |
|     | 30 dB below the nominal, 0.8%, 26% and   |          |                                         | in a copy of the model all   |
|     | 62% of words came out negative in a      |          |                                         | three give 0, and the copy's |
|     | worked case of 4,000 words each. The     |          |                                         | check meets all 11 limits    |
|     | determinant is then clamped to 1 and w_1 |          |                                         | with the figures of          |
|     | saturates in that RB. A diagonal that    |          |                                         | *Detection quality*. Unit    |
|     | rounds up to 2^14 is also clamped down   |          |                                         | bench of the covariance word |
|     | (acc11 = 65,535 gives a = 16,383 against |          |                                         | and a model check setting at |
|     | 16,383.75).                              |          |                                         | -25 dB, to be written.       |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D3  | The exponent covers every sum that the   | minor    | Either the interface states how far the | Checked in the model with a  |
|     | residual allows (x = 6 at 6 x 2^23), but |          | grid may exceed the nominal RMS (6 dB   | 0 dB interferer on pattern   |
|     | the residual is clamped to 14 bits       |          | keeps clipping near 0.5% of parts), or  | 1: one QPSK layer shows no   |
|     | first, so it does not cover every power  |          | the residual is clamped to 16 bits: the | error at +6 or +12 dB, and   |
|     | that the grid's 16 bits carry. With the  |          | products reach 2^27, the accumulators   | one 16QAM layer with a 16QAM |
|     | grid 12 dB above the nominal RMS (8,192  |          | 30 and 31 bits, x runs to 8 in four     | interferer has a BER of      |
|     | per part, which the grid holds at four   |          | bits (58 to 61, from the spare bits),   | 3.9e-4 at 0 and +6 dB and    |
|     | standard deviations), a 0 dB             |          | and the expansion and fold widen by     | 2.6e-3 at +12 dB. A model    |
|     | interferer's data in a word of a symbol  |          | four bits.                              | check setting at +12 dB is   |
|     | that is not shared has an RMS of 5,793   |          |                                         | to be written.               |
|     | per part and 16% of its parts are        |          |                                         |                              |
|     | clipped at 8,192. The word then          |          |                                         |                              |
|     | understates the interferer and loses its |          |                                         |                              |
|     | rank-one shape, which R13's fix relies   |          |                                         |                              |
|     | on.                                      |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D4  | No rule keeps a pass from starting       | moderate | A pass starts only after the last write | Unit bench of the estimator  |
|     | before the last write of the pass        |          | of the pass before, which adds the      | with the one-RB spans and a  |
|     | before, and the stated 2,500 cycles for  |          | write tail (about 10 cycles) to each of | full-band shared symbol,     |
|     | a full-band shared symbol (8 x 313)      |          | the eight passes. The specification's   | checking the channel macros' |
|     | leave no time for the write tail. Pair   |          | cycle figure is restated with it.       | enables and the estimates    |
|     | 305 and pair 0 of a DMRS symbol lie in   |          |                                         | against the model, to be     |
|     | the same channel macro ((306d + 305) mod |          |                                         | written.                     |
|     | 5 = (306d) mod 5), so step 1's last      |          |                                         |                              |
|     | interferer write meets step 2's first    |          |                                         |                              |
|     | interferer read on one single-port       |          |                                         |                              |
|     | macro. With SUBCH_SIZE 11, both          |          |                                         |                              |
|     | transmitters in subchannel 0 and pattern |          |                                         |                              |
|     | 0, both spans at symbol 3 are RB 10      |          |                                         |                              |
|     | alone (6 pairs), and step 2 can read     |          |                                         |                              |
|     | interferer words before step 1 has       |          |                                         |                              |
|     | written them.                            |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D5  | The interferer's channel address is      | moderate | The interferer's estimate of a shared   | Bench case with patterns 0   |
|     | given as that of the desired channel (w  |          | symbol is written and read at the       | and 2 compared with the      |
|     | = 306d + p), without saying whose d      |          | desired transmitter's d, since the      | model's LLRs, to be written. |
|     | applies to a shared symbol. With the     |          | interferer is now estimated only on     | Model check setting 10       |
|     | desired on pattern 0 and the interferer  |          | symbols that the desired transmitter    | covers the pair on the       |
|     | on pattern 2, symbol 10 is the desired's |          | has.                                    | model's side.                |
|     | d = 1 and the interferer's d = 3. An     |          |                                         |                              |
|     | estimator that writes word 918 + p and   |          |                                         |                              |
|     | an RE fetch that reads word 306 + p use  |          |                                         |                              |
|     | a word that the transmission never       |          |                                         |                              |
|     | wrote.                                   |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D6  | The estimator's added stage does not fit | moderate | t >>> 1 is formed in the cycle after    | Trial synthesis of the RTL   |
|     | one cycle as described. Formed directly  |          | the channel word's capture and          | with the timing of these     |
|     | (x = h0 + w*h1, x*s, y - (t >>> 1),      |          | subtracted in the next, with the grid   | stages, to be run when the   |
|     | sat_16) for one antenna, it misses the   |          | word delayed two cycles instead of one  | RTL exists.                  |
|     | 689.6 ps period at SS by 52 ps before    |          | (one more cycle a pass). The            |                              |
|     | any wire, and meets the target only with |          | 106-flip-flop copy of the accumulators  |                              |
|     | 72% of its cells SLVT. Written as one    |          | is planned from the start, since the    |                              |
|     | sum of five terms it meets by 61 ps      |          | word's path has no room for wires.      |                              |
|     | without wires and misses the 609.6 ps    |          |                                         |                              |
|     | target by 15 ps on the synthesis         |          |                                         |                              |
|     | estimate with wires. The covariance word |          |                                         |                              |
|     | (leading-one detect, seven-way shifts,   |          |                                         |                              |
|     | rounding, saturation) meets the target   |          |                                         |                              |
|     | by 3 ps, where the 26-bit accumulator    |          |                                         |                              |
|     | with clear has about 255 ps to spare, so |          |                                         |                              |
|     | it is far deeper than the accumulator's  |          |                                         |                              |
|     | add.                                     |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D7  | The cell estimate is low. Alone, the     | minor    | None needed for the ceiling: the change | Trial synthesis of the RTL,  |
|     | covariance word synthesized to 1,171     |          | comes to about 6,500 cells, about       | to be run.                   |
|     | cells (167 of them its input and output  |          | 105,800 synthesized at 1 lane, which    |                              |
|     | registers) and the added estimator stage |          | stays under 110,000 by about 4,000. The |                              |
|     | to 1,054 to 1,373 cells an antenna (131  |          | specification's estimate should be      |                              |
|     | of them registers), before the grid      |          | restated.                               |                              |
|     | delay (128 flip-flops) and the second    |          |                                         |                              |
|     | sequence generator. The estimator's row  |          |                                         |                              |
|     | is thus nearer 3,000 cells than 1,900    |          |                                         |                              |
|     | and the covariance estimator's nearer    |          |                                         |                              |
|     | 2,500 than 1,600.                        |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D8  | A symbol is shared by the patterns       | minor    | A symbol is shared only where the       | Bench case with no           |
|     | alone, and the descriptor names an       |          | interferer's span in it is not empty,   | interferer and equal pattern |
|     | interferer pattern even with no          |          | so no pass runs over no pair.           | indices, counting the        |
|     | interferer. A descriptor with no         |          |                                         | transmission's cycles, to be |
|     | interferer (count 0), or with an         |          |                                         | written.                     |
|     | interferer beyond RB 51, and pattern     |          |                                         |                              |
|     | index 0 for both runs eight passes per   |          |                                         |                              |
|     | DMRS symbol, three of them over no pair. |          |                                         |                              |
|     | At one QPSK layer over the full band (C  |          |                                         |                              |
|     | = 4, 6,432 REs) DMRS then takes about    |          |                                         |                              |
|     | 3,170 cycles instead of 1,250, 12% of    |          |                                         |                              |
|     | the transmission instead of 5%, for the  |          |                                         |                              |
|     | same estimates.                          |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D9  | The specification shows the throughput   | minor    | None in the design: the rule of one RE  | Bench run ``sweep`` measures |
|     | at 64 candidates only. At C = 4 with     |          | per max(4, C / LANES) cycles holds      | the rate within a symbol. A  |
|     | shared symbols (one QPSK layer, a 256QAM |          | within a symbol, and the specification  | count over a whole           |
|     | interferer that is folded, patterns 2    |          | should say so and give the DMRS time of | transmission at C = 4 with   |
|     | and 2, 51 RBs, 5,820 REs) detection      |          | a transmission apart from it.           | shared symbols is to be      |
|     | takes 23,280 cycles and DMRS 9,536       |          |                                         | written.                     |
|     | (3,564 before the change), so a          |          |                                         |                              |
|     | transmission takes 5.64 cycles a RE      |          |                                         |                              |
|     | (1.41 x 4), against 4.61 before. At 16   |          |                                         |                              |
|     | candidates the ratio is 1.10 against     |          |                                         |                              |
|     | 1.04. The slot budget still holds        |          |                                         |                              |
|     | (32,816 of 725,000 cycles).              |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| D10 | The new stage delays the grid word one   | minor    | The specification says that the other   | Unit bench of the estimator  |
|     | cycle on the assumption that the grid    |          | transmitter's channel read is issued    | with grid beats written      |
|     | and channel reads start together. A grid |          | with the grid grant.                    | during the rounds, to be     |
|     | read that meets a write waits a cycle    |          |                                         | written.                     |
|     | for its grant, so a channel read issued  |          |                                         |                              |
|     | with the request returns one cycle       |          |                                         |                              |
|     | early, and pair p's grid word meets pair |          |                                         |                              |
|     | p+1's channel word.                      |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+

What was recomputed and found sound:

- Widths. A residual of at most 8,192 per part gives products of at most
  2^23 and sums within 26 bits (diagonal) and 27 bits (cross term), so no
  accumulator overflows. ``x`` reaches 6 at the largest sum, and the word
  fills bits 0 to 60. At the nominal power a noise-only word (30 dB a layer)
  has ``a`` near 1,570 at ``x = 0``, where the old word had about 25, and a
  word that holds a +6 dB interferer's data has ``x = 5``. ``a'`` and ``c'``
  stay below 7 x 2^26, ``e`` reaches 14, and ``sA/2 + e/2`` and
  ``sD/2 + e/2`` fit their four and five bits. Without a fold ``e`` is
  ``2x - 2`` or 0 as stated, and the whitened noise keeps its standard
  deviation of about 52.
- Memories. Within a pass no macro is read and written in one cycle. With four
  DMRS symbols the channel memories hold 1,224 of their 1,280 words and the
  covariance memory 204 of 256.
- Budgets. A full-band shared symbol takes about 2,500 cycles, and four of
  them at 64 candidates bring a full band to about 382,000 of the slot's
  725,000 cycles. A fold add, a leading-one detect and a shift of 29 bits
  together meet the synthesis target by 2 ps, so that step is one cycle, with
  no margin.
- Resets. A core reset during the rounds, or in the cycle of a covariance
  write, leaves the channel and covariance macros holding a mixture of
  rounds. No later transmission reads a word before it writes it (with the
  fix of D5), and a write lands whole or not at all, because every macro input
  comes from a flip-flop. The round counter and both sequence generators
  restart with the estimator.

Tests of the detection-quality change
-------------------------------------

The RTL of the rounds now exists, and these findings have the tests that
their last column asked for:

- D4 and D10. The estimation unit bench runs shared symbols with full-band,
  one-RB and disjoint spans against the model, withholds a quarter of the
  grid grants, and fails a channel write that lands once the next pass has
  started or a pass that reads a memory it writes. A pass that starts one
  cycle early, and a channel read issued with the request instead of the
  grant, both fail it.
- D6 and D7. A stand-alone synthesis of the two estimators is given in the
  specification (*Units*). The estimator's term misses the synthesis target
  by 0.7 ps there, and the two units grow by about 5,100 cells.
- D8. The control unit bench checks the shared flag and the interferer span of
  every estimator job, and a test with an interferer beyond RB 51 on the
  desired pattern fails a scheduler that leaves out the allocation test. The
  testbench run ``transmission`` (RTL of commit dded37c, Verilator 5.046)
  counts a transmission of one QPSK layer over 51 RBs with no interferer and
  both pattern indices 0, from the descriptor to the last LLR beat, and then
  the same with a folded interferer from RB 51. Both take 27,101 cycles
  against the 26,942 of the specification (*Throughput*, held within 269), of
  which 1,362 are DMRS time against 1,214, so no pass runs over no pair. A
  copy of the RTL whose scheduler and estimator both mark a symbol shared by
  the patterns alone still gives the right LLRs, but takes 32,090 and 32,330
  cycles (6,351 and 6,591 of DMRS time) and fails the run. The scheduler's
  allocation test and the estimator's test of an empty interferer span each
  keep the rounds off an empty span alone, so the run passes with only the
  scheduler's test left out, and the control unit bench remains the test of
  that one.
- D9. The same run counts a transmission with a 256QAM interferer on the same
  RBs, which is folded, and both transmitters on pattern 2, so that every DMRS
  symbol is shared (5,820 REs at C = 4). It takes 33,490 cycles against 33,312
  (held within 333), with 10,166 of DMRS time against 10,032 and 23,324 of
  detection against 23,280, so 5.75 cycles an RE. The specification now states
  that the rule of one RE every ``T`` cycles holds within a symbol and gives
  the DMRS time of a transmission apart from it, from the passes as built.
  That gives 10,032 DMRS cycles where the finding estimated 9,536, and 5.72
  cycles an RE (1.43 x 4) where it estimated 5.64. Every regular gap of the
  LLR stream is 32 cycles, one RE every 4 cycles. A build at 16 lanes, made
  from a copy of the bench with the parameter set, fails the run. There every
  16th RE waits two cycles for a credit of the LLR packer's queue (1,160 gaps
  of 6 cycles between issued REs against 17,510 of 4), so the regular gap is
  34 cycles, 4.25 cycles an RE, above the 4.2 that the sweep allows at 4
  candidates. The three transmissions then take 27,916, 27,916 and 34,221
  cycles. The sweep itself reads 4.154 there and passes. The runs build one
  lane, where the rule holds exactly, and this miss at 16 lanes is open.
- D1. Model check setting 11 (both transmitters on pattern 2, the
  interferer on RBs 10 to 29) reads 7.9e-5 against 5e-3. The testbench case
  ``review_r13`` puts the interferer's PSCCH on desired data with both
  symbols shared, and the control unit bench's ``estimates`` test meets the
  interferer's PSCCH before and after ``PSCCH_SYM`` with and without a fold.
- D2. Model check setting 12 (the grid 25 dB below the nominal power) reads
  0 against 5e-3, and the estimation unit bench has a grid kind of weak
  residuals, compared word by word with the model.
- D5. ``review_r13`` holds two QPSK layers on pattern 2 against an
  interferer on pattern 0, which shares symbol 10 at different ``d``. Its
  LLRs match the model in every beat.
- D3. Model check setting 13 (one 16QAM layer and a 0 dB 16QAM interferer
  on pattern 1, the grid 12 dB above the nominal power) read 4.2e-2 against
  its limit of 4e-2, twice its genie BER of 1.6e-2 rounded up, with the
  residual clamped to 14 bits. The second fix of D3 is made: the residual
  is clamped to 16 bits in the model and the RTL, the accumulators have 30
  and 31 bits and ``x`` runs to 8 in bits 58 to 61. Setting 13 then reads
  4.0e-3 (model check of commit c242edb). The testbench case ``full_scale``
  has a slot whose residuals pass 14 bits, with words at ``x`` = 7 and 8,
  and the estimation and whitening unit benches draw such words (Run 14:
  the 16-bit covariance residual).

Review of the eight-lane build
------------------------------

The build at eight lanes (commit 25f565f) changes only the default of
``LANES`` in ``iad``, from 1 to 8. The review read the RTL of the issue
point, the per-RE unit's pipeline, the lane array, the candidate lane, the
merge and the packer, worked the cases below through it and confirmed the
counts in simulation. Three kinds of run were made:

- Verilator 5.046 builds of the testbench with copies of the RTL at
  ``LANES`` = 4, 8 and 16. A probe module bound into ``iad`` stamps each
  RE's issue, the per-RE unit's output, the merge's record and the returned
  credit, and counts the cycles in which an RE was ready but had no credit.
  At 8 lanes it also records the lane state that a core reset meets and any
  LLR record that leaves the merge after a reset before a new RE has
  entered the lanes.
- ``make reset-x`` on commit 25f565f.
- A split by unit of the power table of release 1.3, made with the flow's
  unit attribution.

The probe and these runs are not kept in the repository. Timing beyond the
synthesis estimate, placement, routing, power and IR analysis, gate-level
simulation, mutants, coverage, equivalence and scan were not run at 8
lanes. The cell, area and bench figures come from the synthesis and the
bench check of commit 25f565f (Run 15: eight lanes).

+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| #   | Failing case                             | Severity | Fix, or the reason for none             | Test or run                  |
+=====+==========================================+==========+=========================================+==============================+
| L1  | The outline of release 1.3 (core 362.88  | serious  | Being fixed in the layout. Commit       | The floorplan check on an    |
|     | x 226.80 um, 82,301 um2) cannot hold 8   |          | 31fb9e0 sizes a new outline for 8       | 8-lane placed build: passed  |
|     | lanes. Synthesis gives 58,116 um2 with   |          | lanes, and this finding is the written  | on 351083b (Run 17).         |
|     | 33,708 um2 of macros, which with the 354 |          | reason for moving the frozen outline.   |                              |
|     | um2 of taps fills 71.0% before scan      |          |                                         |                              |
|     | flip-flops, repair buffers and the clock |          |                                         |                              |
|     | tree. At 1 lane the routed block had     |          |                                         |                              |
|     | 1.26 times the synthesized standard-cell |          |                                         |                              |
|     | area, which here gives about 79%. The    |          |                                         |                              |
|     | floorplan check fails any fill above     |          |                                         |                              |
|     | 70%.                                     |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L2  | The lanes' placement region is a fixed   | serious  | Being fixed in the layout. Commit       | The placement stage's fill   |
|     | box 65 um wide and 43.68 um tall (2,839  |          | 31fb9e0 sizes the lane array's region   | of the lane region and the   |
|     | um2) under the north edge. Eight lanes   |          | from its cells.                         | floorplan check on an 8-lane |
|     | put at least 11,571 um2 of lane cells    |          |                                         | build: passed on 351083b     |
|     | into it (1,631 um2 at 1 lane and 1,420   |          |                                         | (Run 17).                    |
|     | um2 for each added lane), about four     |          |                                         |                              |
|     | times its area. At the flow's density of |          |                                         |                              |
|     | 0.65 they need about 17,800 um2, 94% of  |          |                                         |                              |
|     | the whole north strip above the banks.   |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L3  | Workload power and static drop at 8      | moderate | None in the RTL. Open until the         | Sign-off ``power`` and       |
|     | lanes, estimated from release 1.3's      |          | layout's power and IR runs at 8 lanes,  | ``ir`` on the 8-lane routed  |
|     | power table by unit (103.4 mW at SS).    |          | and the VDD drop is not quoted as       | block of 351083b: 148.1 mW,  |
|     | Seven more lanes add about 14.6 mW, the  |          | passing at 8 lanes before then.         | VDD 2.83%, VSS 2.74% (Run    |
|     | clock tree of about 6,800 more registers |          |                                         | 17).                         |
|     | 5 to 7 mW, the per-RE unit's longer duty |          |                                         |                              |
|     | 3.3 mW and the merge and packer 0.9 mW,  |          |                                         |                              |
|     | so 123 to 133 mW in all. Scaled with the |          |                                         |                              |
|     | power, the VDD drop (15.2 mV, limit 18.9 |          |                                         |                              |
|     | mV) reaches 18.1 to 19.6 mV, and VSS     |          |                                         |                              |
|     | (27.6 mV, already open) about 33 to 35   |          |                                         |                              |
|     | mV.                                      |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L4  | The packer's credits at 8 lanes. A       | none     | Correct, with 6 cycles to spare. With   | Bench run ``transmission``   |
|     | credit comes back T + LANES + 46 cycles  |          | ``llr_ready`` high no RE waited for a   | (regular gap of 32 cycles,   |
|     | after its RE's issue (specification,     |          | credit in any run, and at least 2       | sums within 1%), which fails |
|     | *Throughput*), 58 cycles at T = 4,       |          | credits were left at every issue. The   | the 16-lane copy at 27,916   |
|     | against the 64 cycles after which the    |          | 16-lane copy waits as the count         | cycles. Probe stamps of the  |
|     | sixteenth issue needs it.                |          | predicts (credit returned at +65, 1,160 | merge's record and the       |
|     |                                          |          | gaps of 6 cycles).                      | returned credit at +55 and   |
|     |                                          |          |                                         | +57 at 8 lanes.              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L5  | Cells. 178,785 synthesized at 8 lanes    | none     | 79% of the size check's ceiling of      | The size check and the time  |
|     | against 105,990 at 1 lane, so each added |          | 225,000. It is 1.63 times the 110,000   | of the next sign-off run.    |
|     | lane is about 10,400 cells, 1,193        |          | synthesized cells that one sign-off     |                              |
|     | registers and 1,420 um2. With the 1-lane |          | level was found to take, and no whole   |                              |
|     | ratio of placed to synthesized cells the |          | sign-off run has been made at this      |                              |
|     | block places at about 210,000 standard   |          | size, so its time and memory are not    |                              |
|     | cells.                                   |          | known.                                  |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L6  | Cycles per RE at every candidate count.  | none     | Correct. The lane array counts the RE's | Bench run ``sweep`` (4.041,  |
|     | T = max(4, C / 8) is 4 up to 32          |          | slots from its mode, apart from the     | 4.037, 4.038, 4.037, 8.000,  |
|     | candidates and 8, 16, 32 and 64 at 64 to |          | fetch's spacing, and the two agree at   | 15.964, 32.000 and 64.000    |
|     | 512. At 8 lanes two layers, enumerated   |          | every count, with two layers and with a | cycles an RE) and            |
|     | interferers and folds run at T = 4 for   |          | fold.                                   | ``modulations``, every LLR   |
|     | the first time (C = 8, 16 and 32).       |          |                                         | checked.                     |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L7  | A full slot at 512 candidates takes 64 x | none     | Correct, with 216 us to spare. 8 is the | Bench run ``workload``       |
|     | 6,432 x 0.6896 ns = 283.9 us against 500 |          | only power of two in the range of 6 to  | (``FIGURE re_cycles_512      |
|     | us. All 7,344 REs of symbols 1 to 12     |          | 20 that keeps the credits (L4), and 4   | 64``) and the goal           |
|     | would take 324.1 us, and four full-band  |          | lanes would take 567.7 us.              | ``slot_detect_us_512``.      |
|     | shared DMRS symbols add at most 7.2 us.  |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L8  | The lane chain at its ends and below 8   | none     | Correct.                                | Bench runs ``sweep`` and     |
|     | candidates. Lane 0's incoming minima are |          |                                         | ``modulations`` (4 and 8     |
|     | constants and its stage 0 has no         |          |                                         | candidates over 8 lanes,     |
|     | register. At 4 candidates lanes 4 to 7   |          |                                         | every LLR checked).          |
|     | and slots 1 to 3 hold no valid candidate |          |                                         |                              |
|     | and carry the metric 65535, which never  |          |                                         |                              |
|     | wins a strict compare, and an RE whose   |          |                                         |                              |
|     | metrics all saturate gives LLR 0 in      |          |                                         |                              |
|     | either bit order, as the reference does. |          |                                         |                              |
|     | The slot index reaches 504 at 512        |          |                                         |                              |
|     | candidates, within its 10 bits, and the  |          |                                         |                              |
|     | merge holds its fields for T >= 4 cycles |          |                                         |                              |
|     | at any lane count.                       |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L9  | A core reset in mid-RE, with all eight   | none     | Correct. No LLR record left the merge   | Bench runs ``reset_core``,   |
|     | lanes busy, the merge in its third       |          | after a reset before a new RE had       | ``reset_streams``,           |
|     | quarter and 15 REs in flight             |          | entered the lanes, and the bench        | ``first_cycle`` and          |
|     | (``reset_core``), and twice with 3 and 6 |          | checked every beat after each           | ``reset_transfer``, and      |
|     | slots left in lane 0                     |          | resynchronization. ``make reset-x``     | ``make reset-x``.            |
|     | (``reset_streams``). The slot marks, the |          | passed 6 of 6 with no unknown control   |                              |
|     | slot count, the per-RE unit's positions, |          | output.                                 |                              |
|     | the merge's quarters, the packer and the |          |                                         |                              |
|     | credits reset in that cycle, and the     |          |                                         |                              |
|     | reset opens every gate. The minima and   |          |                                         |                              |
|     | the lane array's held fields have no     |          |                                         |                              |
|     | reset. The first slot of the next RE     |          |                                         |                              |
|     | writes the minima, and the held fields   |          |                                         |                              |
|     | act only through gates that stay closed  |          |                                         |                              |
|     | until the next RE's record overrides     |          |                                         |                              |
|     | them.                                    |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L10 | The bench's run time. At 8 lanes the     | none     | Faster. The rest of the check's 118 s   | The bench check's time in    |
|     | simulations of the bench check take 34.4 |          | is taken to be the build, which was not | the next sign-off run.       |
|     | s in all, under the 40 s above which     |          | timed. Gate-level runs and mutants were |                              |
|     | sign-off notes them, against 72 s in     |          | not run at 8 lanes.                     |                              |
|     | release 1.3's whole run, because the     |          |                                         |                              |
|     | workload needs 159,450 cycles instead of |          |                                         |                              |
|     | 1,256,140.                               |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+
| L11 | The documents still described one lane:  | minor    | Restated for 8 lanes.                   | Documents                    |
|     | the specification's *Units*,             |          |                                         |                              |
|     | *Throughput* and *Grid store and slots*, |          |                                         |                              |
|     | the integration notes' load, the         |          |                                         |                              |
|     | README's targets and open items, and T1  |          |                                         |                              |
|     | of the third review. The 4.25 cycles an  |          |                                         |                              |
|     | RE that D9 gives for 16 lanes is the     |          |                                         |                              |
|     | median beat gap (34 / 8). The mean is    |          |                                         |                              |
|     | 4.125.                                   |          |                                         |                              |
+-----+------------------------------------------+----------+-----------------------------------------+------------------------------+

This build settles T1 of the third review: at 8 lanes the block keeps up
with a full band at every candidate count (L7), and the lane count is
inside the range that the sign-off limits hold. The miss at 16 lanes that
the tests of D9 record follows from the credits' bound of 14 lanes (L4).
