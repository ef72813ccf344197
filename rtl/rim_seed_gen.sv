// Per-symbol context: Gold sequence states at the band start and one snapshot of the applied settings.
module rim_seed_gen
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // SYMBOL TIMING
  input  logic                 boundary,        // last cycle of a symbol
  input  logic                 start,           // first cycle of the next one
  input  logic [4:0]           slot,
  input  logic [3:0]           symbol,

  // APPLIED SETTINGS
  input  logic [7:0]           enable,
  input  logic [7:0]           band,
  input  logic [2:0]           antennas,
  input  logic [3:0]           mu,
  input  logic [3:0]           gain_acq,
  input  logic [3:0]           gain_trk,
  input  logic                 track_en,
  input  logic [SLOPE_W-1:0]   delay,
  input  logic [15:0]          nid,
  input  logic [13:0]          symmask,
  input  logic [SEQ_W-1:0]     flush_seq,

  // SYMBOL CONTEXT
  output logic                 ctx_valid,
  output logic [3:0]           ctx_symbol,
  output logic [NUM_PART-1:0]  ctx_enable,
  output logic [7:0]           ctx_band_start,
  output logic [2:0]           ctx_num_ant,
  output logic [3:0]           ctx_mu,
  output logic [3:0]           ctx_gain_acq,
  output logic [3:0]           ctx_gain_trk,
  output logic                 ctx_track_en,
  output logic [SLOPE_W-1:0]   ctx_delay,
  output logic [SEQ_W-1:0]     ctx_flush_seq,
  output logic [LFSR_W-1:0]    ctx_x1,
  output logic [LFSR_W-1:0]    ctx_x2
);

  localparam logic [7:0] BAND_LIMIT = 8'(MAX_START);
  localparam logic [9:0] BASE_STEPS = 10'd200;   // 1600 positions, eight per step

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    STEP
  } state_t;

  state_t              state;
  logic                done;
  logic                context_clk;
  logic                snapshot_clk;

  logic [NUM_PART-1:0] work_enable;
  logic [7:0]          work_band;
  logic [2:0]          work_num_ant;
  logic [3:0]          work_mu;
  logic [3:0]          work_gain_acq;
  logic [3:0]          work_gain_trk;
  logic                work_track_en;
  logic [SLOPE_W-1:0]  work_delay;
  logic [SEQ_W-1:0]    work_flush_seq;
  logic [3:0]          work_symbol;
  logic [15:0]         work_nid;

  logic [8:0]          multiplier;      // 14 slot + symbol + 1
  logic [13:0]         multiplicand;    // 2 NID + 1, low bits
  logic [13:0]         product;         // only 14 bits survive the shift by 17
  logic [9:0]          steps;
  logic [LFSR_W-1:0]   x1;
  logic [LFSR_W-1:0]   x2;
  logic [7:0]          band_clamped;
  logic [8:0]          symbol_index;
  logic [LFSR_W-1:0]   x1_next;
  logic [LFSR_W-1:0]   x2_next;

  assign band_clamped = (band > BAND_LIMIT) ? BAND_LIMIT : band;
  assign symbol_index = {slot, 4'd0} - {3'd0, slot, 1'b0} + {5'd0, symbol} + 9'd1;

  // EIGHT SEQUENCE STEPS
  // Bit i of a state is x(n+i). The eight new bits need only bits 0 to 10.
  always_comb begin
    x1_next = {8'd0, x1[30:8]};
    x2_next = {8'd0, x2[30:8]};
    for (int i = 0; i < 8; i++) begin
      x1_next[23+i] = x1[3+i] ^ x1[i];
      x2_next[23+i] = x2[3+i] ^ x2[2+i] ^ x2[1+i] ^ x2[i];
    end
  end

  // SEQUENCE STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      done         <= 1'b0;
      multiplier   <= '0;
      multiplicand <= '0;
      product      <= '0;
      steps        <= '0;
      x1           <= '0;
      x2           <= '0;
    end else if (start) begin
      state        <= MULTIPLY;
      done         <= 1'b0;
      multiplier   <= symbol_index;
      multiplicand <= {nid[12:0], 1'b1};
      product      <= '0;
    end else begin
      case (state)
        MULTIPLY: begin
          if (multiplier == '0) begin
            x1    <= 31'd1;
            x2    <= {product, work_nid, 1'b0};
            steps <= BASE_STEPS + {1'b0, work_band, 1'b0} + {2'd0, work_band};
            state <= STEP;
          end else begin
            if (multiplier[0]) begin
              product <= product + multiplicand;
            end
            multiplier   <= multiplier >> 1;
            multiplicand <= multiplicand << 1;
          end
        end
        STEP: begin
          if (steps == '0) begin
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            x1    <= x1_next;
            x2    <= x2_next;
            steps <= steps - 10'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTEXT
  // Published on the boundary, from the snapshot taken at the start of the
  // symbol that ends there. During reset both banks load as well, so the
  // context leaves reset holding the shadow's defaults, invalid.
  rim_clkgate u_context_gate (
    .clk       (clk),
    .enable    (boundary | ~rst_n),
    .test_mode (test_mode),
    .gclk      (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
    end else begin
      ctx_valid <= done;
    end
  end

  always_ff @(posedge context_clk) begin
    ctx_symbol     <= work_symbol;
    ctx_enable     <= work_enable;
    ctx_band_start <= work_band;
    ctx_num_ant    <= work_num_ant;
    ctx_mu         <= work_mu;
    ctx_gain_acq   <= work_gain_acq;
    ctx_gain_trk   <= work_gain_trk;
    ctx_track_en   <= work_track_en;
    ctx_delay      <= work_delay;
    ctx_flush_seq  <= work_flush_seq;
    ctx_x1         <= x1;
    ctx_x2         <= x2;
  end

  // SNAPSHOT
  // Taken one cycle after the boundary, once the shadow has loaded
  rim_clkgate u_snapshot_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .test_mode (test_mode),
    .gclk      (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    work_symbol    <= symbol;
    work_enable    <= enable & {NUM_PART{symmask[symbol]}};
    work_band      <= band_clamped;
    work_num_ant   <= antennas;
    work_mu        <= mu;
    work_gain_acq  <= gain_acq;
    work_gain_trk  <= gain_trk;
    work_track_en  <= track_en;
    work_delay     <= delay;
    work_flush_seq <= flush_seq;
    work_nid       <= nid;
  end

endmodule
