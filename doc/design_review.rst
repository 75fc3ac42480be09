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
