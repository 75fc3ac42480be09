# Cases that the testbench reads

How the testbench plays a case:

- It resets both domains, writes ring.hex (reading back every register), waits until COMMIT reads 0b101, then starts.
- The FFT model sends grid.hex back to back, one beat per clk_core cycle, holding on grid_ready. It holds the first
  beat of a slot until every transmission of the slot two before has been received and the first transmission of
  the slot before has started (the planned load).
- A descriptor is sent once at least beat_index grid beats have been accepted, in file order. A descriptor with
  beat_index 0 is sent before the first grid beat, and the grid starts 100 cycles after it was accepted.
- llr_ready follows the run's pattern (always high, random, or long low stretches).
- Expected results must not depend on LANES (8, 11, 13, 16 or 19), on llr_ready, or on how fast the block detects.
- The bench replays the descriptor rules to map transmissions to descriptors and slots and to count the drops;
  meta.hex word 5, where it is not 0, must agree.

LLR_SHIFT is 5 in cfg_b and 9 in mod_int, so every bit of the shift is exercised.

Cases read by the runs: workload, sweep, review_r1, review_r2, review_r3, review_pscch, basic, mod_none, mod_fold,
mod_int, alloc_edges, cand32, slots, stream, cfg_a, cfg_b, cfg_default.

Cases not yet generated (a gap in the test plan):

1. dmrs4: one slot without PSFCH, PSSCH_LEN 12, a desired transmitter of two layers whose pattern has four DMRS
   symbols (1, 4, 7, 10), with an interferer on a pattern of two symbols. No case yet has a desired transmitter with
   four DMRS symbols, so the fourth covariance job is never run. The review run plays it once it exists.
