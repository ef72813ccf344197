// Sizes and field widths shared by the canceller RTL.
package rim_pkg;

  // SIZING
  localparam int NUM_RB      = 96;          // cancellation band per antenna, 64 to 128
  localparam int NUM_MACROS  = NUM_RB / 32;  // 256x64 estimate macros per partition
  localparam int NUM_PART    = 8;
  localparam int NUM_ANT     = 8;
  localparam int RB_PER_SYM  = 273;
  localparam int SC_PER_RB   = 12;
  localparam int SC_PER_SYM  = RB_PER_SYM * SC_PER_RB;
  localparam int MAX_START   = RB_PER_SYM - NUM_RB;

  // FIELD WIDTHS
  localparam int SAMPLE_W    = 16;
  localparam int PHASE_W     = 24;          // turns, 2^24 per turn
  localparam int SLOPE_W     = 24;
  localparam int TRIG_W      = 16;          // sine table, 2^14 = 1.0
  localparam int SUM_W       = 21;          // RB sum of 12 derotated beats
  localparam int RES_W       = 24;
  localparam int COUNT_W     = 8;
  localparam int MANT_W      = 10;          // tracker mantissas
  localparam int ERR_W       = 10;
  localparam int LFSR_W      = 31;
  localparam int SEQ_W       = 4;           // flush sequence number

  // TOP
  localparam int SCAN_CHAINS = 36;          // 4 per partition, 3 on clk and 1 on hclk at the top
  localparam int BUS_W       = 512;

endpackage
