// Blencathra-IAD shared types
package iad_pkg;

  // sizes
  localparam int PAIRS = 306;
  localparam int RBS = 51;
  localparam int CREDITS = 16;

  // committed configuration, as the ring node sends it
  typedef struct packed {
    logic [5:0]  subch_size;
    logic [3:0]  pssch_len;
    logic [5:0]  pscch_rb;
    logic [1:0]  pscch_sym;
    logic [3:0]  llr_shift;
    logic [15:0] release_wait;
    logic [12:1] pattern3;
    logic [12:1] pattern2;
    logic [12:1] pattern1;
    logic [12:1] pattern0;
  } cfg_t;

  // descriptor fields in port order
  typedef struct packed {
    logic [3:0]  reserved;
    logic        last;
    logic        psfch;
    logic [15:0] int_nid;
    logic [15:0] des_nid;
    logic [1:0]  int_pattern;
    logic [1:0]  des_pattern;
    logic [1:0]  int_mod;
    logic [2:0]  int_count;
    logic [2:0]  int_first;
    logic [1:0]  des_mod;
    logic        two_layers;
    logic [2:0]  des_count;
    logic [2:0]  des_first;
    logic [4:0]  slot;
  } desc_t;

  // one RE and its estimates, from the scheduler to the per-RE unit
  typedef struct packed {
    logic        first;         // first RE of the transmission
    logic        last;          // last RE of the transmission
    logic        new_group;     // first RE issued of an OCC group
    logic [3:0]  llr_shift;
    logic [9:0]  cycles;        // T, 4 to 512
    logic        two_layers;
    logic        fold;
    logic        enum_int;      // interferer enumerated (Qe = Qi)
    logic [1:0]  qd;
    logic [1:0]  qi;
    logic [63:0] cov;           // a, c, bI, bQ, x from bit 0
    logic [31:0] hi1;           // interferer, antenna 1 (zero where h_i = 0)
    logic [31:0] hi0;
    logic [31:0] h1a1;          // desired layer 1, antenna 1
    logic [31:0] h1a0;
    logic [31:0] h0a1;          // desired layer 0, antenna 1
    logic [31:0] h0a0;
    logic [31:0] y1;            // received, antenna 1
    logic [31:0] y0;
  } re_t;

  // constants of one ordering, complex fields Q in the high half
  typedef struct packed {
    logic [15:0] inv;
    logic [15:0] r11;
    logic [31:0] r22;
    logic [31:0] r12;
    logic [31:0] gi2;
    logic [31:0] gi1;
    logic [31:0] z2;
    logic [31:0] z1;
  } order_t;

  // one RE's lane constants, from the per-RE unit to lane 0
  typedef struct packed {
    logic        first;
    logic        last;
    logic [3:0]  llr_shift;
    logic [9:0]  cycles;
    logic        two_layers;
    logic        enum_int;
    logic [1:0]  qd;
    logic [1:0]  qi;
    order_t      order1;
    order_t      order0;
  } rec_t;

  // one RE's LLRs, from the merge to the packer
  typedef struct packed {
    logic        first;
    logic        last;
    logic [4:0]  count;         // nl * md, 2 to 16
    logic [127:0] llr;          // LLR j in bits 8j+7:8j
  } llr_rec_t;

endpackage
