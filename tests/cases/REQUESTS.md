# Cases that the testbench reads

How the testbench plays a case:

- It resets both domains, writes ring.hex (reading back every register), waits until COMMIT reads 0b101, then starts.
- The FFT model sends grid.hex back to back, one beat per clk_core cycle, holding only while grid_ready is low.
- A descriptor is sent once at least beat_index grid beats have been accepted, in file order. A descriptor with
  beat_index 0 is sent before the first grid beat, and the grid starts 100 cycles after it was accepted.
- llr_ready follows the run's pattern (always high, random, or long low stretches).
- Expected results must not depend on LANES (8, 11, 13, 16 or 19), on llr_ready, or on how fast the block detects.

Used as they are: basic, workload, cand32, sweep, review, modes, slots.

Requested:

1. meta.hex word 5: the DROP_COUNT expected at the end of the case when nothing is reset (len(dropped) of
   run_block). The slots run fails while it is 0.
2. slots: add one slot with six descriptors at one beat index, so that the four-entry queue fills and desc_ready
   goes low.
3. cfg_a, cfg_b, cfg_default: one slot each (3, 4 and 5; the slot numbers must differ, because the bench plays them
   one after another without a reset), one descriptor at beat index 1 with the last flag: one layer QPSK on
   subchannel 0, a one-layer QPSK interferer on subchannel 0 (16 candidates), desired pattern index 1, interferer
   pattern index 2. The configurations differ in every register that changes LLRs:
   cfg_a SUBCH_SIZE 10, PSSCH_LEN 6, PSCCH_RB 4, PSCCH_SYM 2, LLR_SHIFT 3, RELEASE_WAIT 16;
   cfg_b SUBCH_SIZE 12, PSSCH_LEN 7, PSCCH_RB 6, PSCCH_SYM 1, LLR_SHIFT 1, RELEASE_WAIT 32;
   the four patterns differ between them and from the reset values, with every DMRS symbol at or below PSSCH_LEN
   (for example cfg_a 0x0014, 0x0024, 0x0042, 0x000A and cfg_b 0x0028, 0x0012, 0x0084, 0x0050).
   cfg_default has the same transmission with every register at its reset value (ring.hex holds only COMMIT).
   ring.hex must write every register 0x01 to 0x0B, also where the value equals the reset value.
4. stream: six slots (10 to 15), two descriptors each at beat indices 1 and 2 of the slot (the second with the last
   flag), one or two subchannels, 16 to 64 candidates, PSSCH_LEN 12, default patterns. No drops and no count-0
   descriptors, so each descriptor gives one transmission in order. The reset runs cut it anywhere.
