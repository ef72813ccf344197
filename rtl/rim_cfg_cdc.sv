// Configuration crossing: holding register in hclk, shadow in clk, four-phase load handshake.
module rim_cfg_cdc
  import rim_pkg::*;
#(
  parameter int               WIDTH   = 1,
  parameter logic [WIDTH-1:0] DEFAULT = '0,
  parameter logic [WIDTH-1:0] FLUSH_MASK = '0    // fields whose change forces a flush
) (
  input  logic             test_mode,

  // FABRIC SIDE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic [WIDTH-1:0] stage_cfg,
  input  logic             apply_go,        // accepted APPLY or FLUSH, one cycle
  input  logic             apply_flush,
  input  logic             apply_drop_clear,
  output logic             busy,
  output logic             core_reset,      // core reset as seen in hclk
  output logic             apply_drop,

  // CORE SIDE
  input  logic             clk,
  input  logic             rst_n,           // synchronized core reset
  input  logic             boundary,
  output logic [WIDTH-1:0] shadow_cfg,
  output logic [SEQ_W-1:0] flush_seq
);

  logic             hold_clk;
  logic [WIDTH-1:0] hold_cfg;
  logic             hold_flush;
  logic             request;
  logic             request_seen;
  logic             ack;
  logic             ack_seen;
  logic             core_rst_n_seen;
  logic             armed;
  logic             first_load;
  logic             load;
  logic             changed;
  logic             flush_now;
  logic             shadow_clk;

  // HOLDING REGISTER
  // No reset, and its gate opens for an accepted APPLY alone, so a reset of
  // either domain never changes it while the core may be loading it.
  rim_clkgate u_hold_gate (
    .clk       (hclk),
    .enable    (apply_go),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cfg   <= stage_cfg;
    hold_flush <= apply_flush;
  end

  // FABRIC SIDE
  rim_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  rim_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_rst_n_seen)
  );

  assign core_reset = ~core_rst_n_seen;
  assign busy       = request | ack_seen;

  // A core reset withdraws the request, since the core forgets whatever it
  // loaded, and reports the drop.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request    <= 1'b0;
      apply_drop <= 1'b0;
    end else begin
      if (core_reset) begin
        request <= 1'b0;
      end else if (apply_go) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      apply_drop <= (core_reset & (request | apply_go)) | (apply_drop & ~apply_drop_clear);
    end
  end

  // CORE SIDE
  rim_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // After its own reset the core waits for the request to be low once, so a
  // request left over from before the reset is never loaded.
  assign load = boundary & request_seen & armed & ~ack;

  // Stored estimates belong to one band start and one sequence, so a load
  // that moves either is a flush as well.
  assign changed   = |((hold_cfg ^ shadow_cfg) & FLUSH_MASK);
  assign flush_now = hold_flush | first_load | changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      ack        <= 1'b0;
      first_load <= 1'b1;
      flush_seq  <= '0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (load) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
      if (load) begin
        first_load <= 1'b0;
        flush_seq  <= flush_seq + SEQ_W'(flush_now);
      end
    end
  end

  // SHADOW
  rim_clkgate u_shadow_gate (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .test_mode (test_mode),
    .gclk      (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_cfg <= DEFAULT;
    end else begin
      shadow_cfg <= hold_cfg;
    end
  end

endmodule
