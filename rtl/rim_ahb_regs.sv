// AHB-Lite register file: staging registers, CTRL, STATUS and identity.
module rim_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,          // byte lanes and SEQ are not decoded
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // STAGING REGISTERS
  output logic [7:0]  stage_enable,
  output logic [7:0]  stage_band,
  output logic [2:0]  stage_antennas,
  output logic [3:0]  stage_mu,
  output logic [3:0]  stage_gain_acq,
  output logic [3:0]  stage_gain_trk,
  output logic        stage_track_en,
  output logic [23:0] stage_delay,
  output logic [15:0] stage_nid,
  output logic [13:0] stage_symmask,
  output logic [19:0] stage_symlen0,
  output logic [19:0] stage_symlen,

  // LOAD HANDSHAKE
  output logic        apply_go,           // accepted APPLY or FLUSH, one cycle
  output logic        apply_flush,
  input  logic        cfg_busy,
  input  logic        core_reset,
  input  logic        apply_drop,
  output logic        apply_drop_clear,

  // EVENTS
  input  logic [15:0] event_level,        // FRAME_ERR over CTX_MISS
  output logic [15:0] event_clear
);

  localparam logic [31:0] ID_VALUE = 32'h5249_4D00;

  // Word offsets
  localparam int REG_ID       = 0;
  localparam int REG_CTRL     = 1;
  localparam int REG_STATUS   = 2;
  localparam int REG_ENABLE   = 4;
  localparam int REG_BAND     = 5;
  localparam int REG_ANTENNAS = 6;
  localparam int REG_SMOOTH   = 7;
  localparam int REG_LOOP     = 8;
  localparam int REG_DELAY    = 9;
  localparam int REG_SCRAMBLE = 10;
  localparam int REG_SYMMASK  = 11;
  localparam int REG_SYMLEN0  = 12;
  localparam int REG_SYMLEN   = 13;
  localparam int NUM_WORDS    = 14;

  // Words that hold something to read or write, CTRL and 0x00C excluded
  localparam logic [NUM_WORDS-1:0] PLAIN_WORDS = 14'b11_1111_1111_0101;

  logic [NUM_WORDS-1:0] hit;
  logic                 take;
  logic                 is_word;
  logic                 ctrl_start;
  logic                 ctrl_request;
  logic                 ctrl_refused;
  logic                 error_start;
  logic                 ctrl_wait;        // CTRL write in its wait state
  logic                 error_first;      // first cycle of an ERROR response
  logic                 write_pending;
  logic [NUM_WORDS-1:0] write_sel;
  logic [NUM_WORDS-1:0] read_sel;
  logic                 status_write;

  // ADDRESS PHASE
  assign take    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign is_word = ahb_hsize == 3'b010;

  always_comb begin
    for (int i = 0; i < NUM_WORDS; i++) begin
      hit[i] = ahb_haddr[11:2] == 10'(i);
    end
  end

  // RESPONSES
  // A CTRL write decides in its wait state, from the write data, and the
  // accepted load starts on the edge that ends the OKAY cycle.
  assign ctrl_start   = take & is_word & ahb_hwrite & hit[REG_CTRL];
  assign ctrl_request = ahb_hwdata[0] | ahb_hwdata[1];
  assign ctrl_refused = ctrl_wait & ctrl_request & (cfg_busy | core_reset);
  assign error_start  = (take & ~is_word) | ctrl_refused;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ctrl_wait     <= 1'b0;
      error_first   <= 1'b0;
      write_pending <= 1'b0;
      write_sel     <= '0;
      read_sel      <= '0;
      apply_go      <= 1'b0;
      apply_flush   <= 1'b0;
    end else begin
      ahb_hreadyout <= ~(error_start | ctrl_start);
      ahb_hresp     <= error_start | error_first;
      ctrl_wait     <= ctrl_start;
      error_first   <= error_start;
      write_pending <= take & is_word & ahb_hwrite;
      write_sel     <= hit & PLAIN_WORDS;
      read_sel      <= (take & is_word & ~ahb_hwrite) ? (hit & PLAIN_WORDS) : '0;
      apply_go      <= ctrl_wait & ctrl_request & ~cfg_busy & ~core_reset;
      apply_flush   <= ctrl_wait & ahb_hwdata[1];
    end
  end

  // STAGING REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stage_enable   <= 8'h00;
      stage_band     <= 8'd0;
      stage_antennas <= 3'd7;
      stage_mu       <= 4'd3;
      stage_gain_acq <= 4'd2;
      stage_gain_trk <= 4'd5;
      stage_track_en <= 1'b1;
      stage_delay    <= 24'd0;
      stage_nid      <= 16'd0;
      stage_symmask  <= 14'h0003;
      stage_symlen0  <= 20'd36199;
      stage_symlen   <= 20'd35677;
    end else if (write_pending) begin
      if (write_sel[REG_ENABLE]) begin
        stage_enable <= ahb_hwdata[7:0];
      end
      if (write_sel[REG_BAND]) begin
        stage_band <= ahb_hwdata[7:0];
      end
      if (write_sel[REG_ANTENNAS]) begin
        stage_antennas <= ahb_hwdata[2:0];
      end
      if (write_sel[REG_SMOOTH]) begin
        stage_mu <= ahb_hwdata[3:0];
      end
      if (write_sel[REG_LOOP]) begin
        stage_gain_acq <= ahb_hwdata[3:0];
        stage_gain_trk <= ahb_hwdata[11:8];
        stage_track_en <= ahb_hwdata[16];
      end
      if (write_sel[REG_DELAY]) begin
        stage_delay <= ahb_hwdata[23:0];
      end
      if (write_sel[REG_SCRAMBLE]) begin
        stage_nid <= ahb_hwdata[15:0];
      end
      if (write_sel[REG_SYMMASK]) begin
        stage_symmask <= ahb_hwdata[13:0];
      end
      if (write_sel[REG_SYMLEN0]) begin
        stage_symlen0 <= ahb_hwdata[19:0];
      end
      if (write_sel[REG_SYMLEN]) begin
        stage_symlen <= ahb_hwdata[19:0];
      end
    end
  end

  // WRITE-1-TO-CLEAR
  assign status_write     = write_pending & write_sel[REG_STATUS];
  assign apply_drop_clear = status_write & ahb_hwdata[3];
  assign event_clear      = status_write ? ahb_hwdata[23:8] : '0;

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (read_sel[REG_ID]) begin
      ahb_hrdata = ahb_hrdata | ID_VALUE;
    end
    if (read_sel[REG_STATUS]) begin
      ahb_hrdata = ahb_hrdata | {8'd0, event_level, 4'd0, apply_drop, 1'b0, core_reset, cfg_busy};
    end
    if (read_sel[REG_ENABLE]) begin
      ahb_hrdata = ahb_hrdata | {24'd0, stage_enable};
    end
    if (read_sel[REG_BAND]) begin
      ahb_hrdata = ahb_hrdata | {24'd0, stage_band};
    end
    if (read_sel[REG_ANTENNAS]) begin
      ahb_hrdata = ahb_hrdata | {29'd0, stage_antennas};
    end
    if (read_sel[REG_SMOOTH]) begin
      ahb_hrdata = ahb_hrdata | {28'd0, stage_mu};
    end
    if (read_sel[REG_LOOP]) begin
      ahb_hrdata = ahb_hrdata | {15'd0, stage_track_en, 4'd0, stage_gain_trk, 4'd0, stage_gain_acq};
    end
    if (read_sel[REG_DELAY]) begin
      ahb_hrdata = ahb_hrdata | {8'd0, stage_delay};
    end
    if (read_sel[REG_SCRAMBLE]) begin
      ahb_hrdata = ahb_hrdata | {16'd0, stage_nid};
    end
    if (read_sel[REG_SYMMASK]) begin
      ahb_hrdata = ahb_hrdata | {18'd0, stage_symmask};
    end
    if (read_sel[REG_SYMLEN0]) begin
      ahb_hrdata = ahb_hrdata | {12'd0, stage_symlen0};
    end
    if (read_sel[REG_SYMLEN]) begin
      ahb_hrdata = ahb_hrdata | {12'd0, stage_symlen};
    end
  end

endmodule
