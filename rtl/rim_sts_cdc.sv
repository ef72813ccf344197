// Sticky partition events in clk, read as levels in hclk and cleared by a handshake.
module rim_sts_cdc #(
  parameter int WIDTH = 16
) (
  // CORE SIDE
  input  logic             clk,
  input  logic             rst_n,           // synchronized core reset
  input  logic [WIDTH-1:0] event_pulse,

  // FABRIC SIDE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic [WIDTH-1:0] clear_bits,      // write of 1s, one cycle
  output logic [WIDTH-1:0] event_level      // bits being cleared read 0
);

  logic [WIDTH-1:0] sticky;
  logic [WIDTH-1:0] sticky_seen;
  logic             clear_request;
  logic             clear_request_seen;
  logic [WIDTH-1:0] clear_mask;             // held while a clear is in flight
  logic [WIDTH-1:0] clear_pending;
  logic [WIDTH-1:0] clear_next;
  logic             clear_start;
  logic [2:0]       clear_stage;
  logic             clear_capture;
  logic             clear_apply;
  logic             clear_ack;
  logic             clear_ack_seen;
  logic [WIDTH-1:0] core_mask;

  // FABRIC SIDE
  rim_sync #(.WIDTH(WIDTH)) u_level_sync (
    .clk (hclk),
    .d   (sticky),
    .q   (sticky_seen)
  );

  rim_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (clear_ack),
    .q   (clear_ack_seen)
  );

  // A new clear starts only with the handshake idle at both ends. Bits
  // written meanwhile wait in the pending mask.
  assign clear_next  = clear_pending | clear_bits;
  assign clear_start = ~clear_request & ~clear_ack_seen & (clear_next != '0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_request <= 1'b0;
      clear_pending <= '0;
    end else begin
      if (clear_start) begin
        clear_request <= 1'b1;
        clear_pending <= '0;
      end else begin
        if (clear_ack_seen) begin
          clear_request <= 1'b0;
        end
        clear_pending <= clear_next;
      end
    end
  end

  // The mask has no reset so that a fabric reset cannot change it while
  // the core may still be capturing it.
  always_ff @(posedge hclk) begin
    if (clear_start) begin
      clear_mask <= clear_next;
    end
  end

  assign event_level = sticky_seen & ~(clear_pending | (clear_request ? clear_mask : '0));

  // CORE SIDE
  rim_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_seen)
  );

  // Capture the mask, clear one cycle later, acknowledge one cycle after
  // that. The late acknowledge keeps the cleared level ahead of it in hclk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_stage <= '0;
    end else begin
      clear_stage <= {clear_stage[1:0], clear_request_seen};
    end
  end

  assign clear_capture = clear_request_seen & ~clear_stage[0];
  assign clear_apply   = clear_stage[0] & ~clear_stage[1];
  assign clear_ack     = clear_stage[2];

  always_ff @(posedge clk) begin
    if (clear_capture) begin
      core_mask <= clear_mask;
    end
  end

  // STICKY BITS
  // An event on the clearing edge wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~(clear_apply ? core_mask : '0)) | event_pulse;
    end
  end

endmodule
