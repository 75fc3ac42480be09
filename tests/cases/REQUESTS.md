# Cases that the testbench reads

How the testbench plays a case:

- It resets both domains, writes ring.hex (reading back every register), waits until COMMIT reads 0b101, then starts.
- The FFT model sends grid.hex back to back, one beat per clk_core cycle, holding only while grid_ready is low.
- A descriptor is sent once at least beat_index grid beats have been accepted, in file order. A descriptor with
  beat_index 0 is sent before the first grid beat, and the grid starts 100 cycles after it was accepted.
- llr_ready follows the run's pattern (always high, random, or long low stretches).
- Expected results must not depend on LANES (8, 11, 13, 16 or 19), on llr_ready, or on how fast the block detects.
  Leave out any outcome that would.
- Cases of one run are separated by a reset of both domains.

Please add to meta.hex word 5 the DROP_COUNT expected at the end of the case when nothing is reset.

Requested cases (tests/cases/NAME):

1. workload: two slots (6 and 7), one descriptor each (last flag, beat index 1 of its slot), two layers 16QAM with a
   16QAM interferer (512 candidates), desired subchannel 1, interferer subchannels 1 and 2. SUBCH_SIZE 10,
   PSSCH_LEN 12, PSCCH_RB 4, PSCCH_SYM 2, LLR_SHIFT 2.
2. sweep: one slot, PSSCH_LEN 6, PSCCH_RB 0, a DMRS pattern with two symbols in 1-6. Eight descriptors of one
   subchannel each (subchannel i mod 5), candidates 4, 8, 16, 32, 64, 128, 256 and 512 in that order, mixing no
   interferer, an enumerated one and a folded one; last flag on the eighth.
3. review_r1: two slots, the first without PSFCH and the second with it, DMRS pattern with symbols 1, 4, 7, 10 (so 10
   drops out with PSFCH at PSSCH_LEN 12), two-layer and one-layer transmissions of two subchannels.
4. review_r2: one slot, desired and interferer with different DMRS patterns and different symbol counts (for
   example 3, 10 against 1, 4, 7, 10, and 4, 8 against 1, 6, 11), interferer partly overlapping the desired.
5. review_r3: one slot, SUBCH_SIZE 10: A on RBs 0-19 with interferer RBs 10-29, then B on RBs 10-29 with
   interferer RBs 0-19 (last flag on B).
6. review_pscch: SUBCH_SIZE 12, PSCCH_RB 6, PSCCH_SYM 3, a desired pattern with a DMRS symbol inside the PSCCH
   symbols, an interferer whose PSCCH lies on desired PSSCH REs, and an interferer allocation clipped at RB 51.
7. mod_none: one slot, no interferer, desired QPSK, 16QAM, 64QAM and 256QAM at one and at two layers (8
   descriptors of one subchannel, PSSCH_LEN 6).
8. mod_fold: as mod_none, with a folded interferer: every desired modulation at one and two layers, and every
   interferer modulation at least once.
9. mod_int: as mod_none, with an enumerated interferer at QPSK, 16QAM and 64QAM, at one and two layers.
10. alloc_edges: SUBCH_SIZE 17, a full-band one-layer QPSK transmission (RBs 0-50), an interferer clipped at RB 51,
    and a descriptor whose desired allocation ends beyond RB 51 (dropped). PSSCH_LEN 8.
11. slots: RELEASE_WAIT 2. A slot whose descriptors have no last flag (it closes on the wait); the next slot's
    descriptors sent right after its first beat while that slot is still open (they wait); a descriptor with beat
    index 0 for a slot whose first beat comes later (dropped); one for a slot number that never comes (dropped); a
    late one for a slot already closed (dropped); one with an allocation beyond RB 51 (dropped); a slot with only a
    count-0 last-flagged descriptor; a slot with six descriptors at one beat index (fills the queue). meta.hex word 5
    gives the drops.
12. stream: five slots (10 to 14), two descriptors each (the second with the last flag), one or two subchannels,
    16 to 64 candidates, PSSCH_LEN 12. No drops and no count-0 descriptors, so each descriptor gives one
    transmission in order. Used for the reset runs and back-pressure.
13. cfg_a, cfg_b: one slot (3), one descriptor (beat index 1, last flag): one layer QPSK on subchannel 0 with a QPSK
    interferer on subchannel 0, desired pattern index 1, interferer pattern index 2. The two configurations differ in
    every register that changes LLRs: cfg_a SUBCH_SIZE 10, PSSCH_LEN 6, PSCCH_RB 4, PSCCH_SYM 2, LLR_SHIFT 3;
    cfg_b SUBCH_SIZE 12, PSSCH_LEN 7, PSCCH_RB 6, PSCCH_SYM 1, LLR_SHIFT 1; all four patterns differ between them
    and from the reset values, with every DMRS symbol at or below PSSCH_LEN.
14. cfg_default: as cfg_a, but ring.hex holds only the COMMIT write (every register at its reset value).
