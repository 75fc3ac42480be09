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

Cases read by the runs: workload, sweep, review_r1, review_r2, review_r3, review_pscch, basic, dmrs4, review_r13,
full_scale, transmission_none, transmission_shared, mod_none, mod_fold, mod_int, alloc_edges, cand32, slots,
stream, cfg_a, cfg_b, cfg_default.

A desired transmitter with four DMRS symbols (1, 4, 7, 10) is in review_r1 (slot 11), review_pscch (two layers, QPSK
interferer on 4, 8) and slots. dmrs4 adds two layers at 16QAM with a folded 256QAM interferer on symbols 3 and 10, and
two layers at QPSK with an enumerated 16QAM interferer on symbols 4 and 8 (128 candidates), in one slot without PSFCH.

review_r13 holds the desired DMRS REs that carry interferer data (design review R13) and the interferer's PSCCH
over desired data (design review D1), in one slot without PSFCH, PSSCH_LEN 12, PSCCH_RB 4, at 20 dB, each interferer
at 0 dB:

- one layer at 16QAM on (3, 10) with an enumerated QPSK interferer on (4, 8) over the same subchannel, so every
  desired DMRS RE carries interferer data and the interferer is taken from the covariance word (64 candidates);
- two layers at QPSK on (1, 4, 7, 10) with an enumerated QPSK interferer on (3, 10), so symbols 1, 4 and 7 carry its
  data and the shared symbol 10 its DMRS (32 candidates);
- one layer at QPSK on (3, 10) with a folded 256QAM interferer on (4, 8) (4 candidates);
- one layer at QPSK on (3, 10) over subchannels 3 and 4 with an enumerated QPSK interferer on (3, 10) in subchannel 4
  only, so the interferer's PSCCH lies on desired data and both symbols are shared (16 candidates).

full_scale has a grid that runs near full scale, in one slot without PSFCH, PSSCH_LEN 12, PSCCH_RB 4, at 20 dB:
one layer at QPSK on (3, 10) over subchannels 0 to 4 and a folded 256QAM interferer on the same RBs and pattern, 12 dB
stronger, with the whole grid 12 dB above the nominal power (4 candidates). The interferer's strongest REs are clipped.
A second slot, also 12 dB above the nominal power, holds one layer at QPSK on (3, 10) over subchannels 0 and 1 and an
enumerated QPSK interferer 13 dB stronger on (1, 6, 11), whose data lies in the covariance words (16 candidates). Its
residuals pass 14 bits, and 28 of its words have x = 7 and 8 have x = 8 (design review D3).
On both shared symbols the grid less the other transmitter's DMRS term lies above +32767 in 68 parts and below -32768
in 52, so both saturations of the estimator's rounds act. It exists because no other case reaches either of them, and
a wrap-around in their place went unseen. The generator prints both counts for every case and fails if full_scale has
none above +32767.

transmission_none and transmission_shared each hold one slot and one descriptor of one QPSK layer over RBs 0 to 50
(SUBCH_SIZE 17, three subchannels) with the default PSCCH, at 20 dB. The descriptor has beat index 4284, so it goes out
after the slot's last grid beat and the transmission never waits for the grid. transmission_none has no interferer and
both pattern indices 0 (symbols 3 and 10, 6,432 REs). transmission_shared has a 256QAM interferer at -3 dB on the same
RBs, which is folded, and both transmitters on pattern 2 (symbols 1, 4, 7 and 10, all shared, 5,820 REs).

The expected LLRs of every case come from the model with the covariance word's exponent, the rounds of shared
symbols and the interferer's choice.
