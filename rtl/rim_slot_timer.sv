// Symbol, slot and frame counters that mark every symbol boundary.
module rim_slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_strobe,

  input  logic [19:0] symlen0,        // cycles of symbol 0 of a slot
  input  logic [19:0] symlen,         // cycles of symbols 1 to 13

  output logic        symbol_last,    // last cycle of a symbol, the boundary follows
  output logic        symbol_first,   // first cycle of the next symbol
  output logic [4:0]  slot,
  output logic [3:0]  symbol
);

  localparam logic [3:0] LAST_SYMBOL = 4'd13;
  localparam logic [4:0] LAST_SLOT   = 5'd19;

  logic        strobe;
  logic [19:0] remaining;             // cycles left in this symbol, this one included
  logic        count_end;

  // The length is read in the first cycle of a symbol, after a load on the
  // boundary, so a symbol always runs on the settings of its own context.
  // Lengths below 2 count as 2.
  assign count_end   = (remaining[19:2] == '0) & ~(remaining[1] & remaining[0]);
  assign symbol_last = strobe | (~symbol_first & count_end);

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe       <= 1'b0;
      slot         <= '0;
      symbol       <= '0;
      symbol_first <= 1'b1;
    end else begin
      strobe       <= frame_strobe;
      symbol_first <= symbol_last;
      if (strobe) begin
        slot   <= '0;
        symbol <= '0;
      end else if (symbol_last) begin
        if (symbol == LAST_SYMBOL) begin
          symbol <= '0;
          if (slot == LAST_SLOT) begin
            slot <= '0;
          end else begin
            slot <= slot + 5'd1;
          end
        end else begin
          symbol <= symbol + 4'd1;
        end
      end
    end
  end

  // The first cycle is not counted down, so the count ends at 2
  always_ff @(posedge clk) begin
    if (symbol_first) begin
      remaining <= (symbol == '0) ? symlen0 : symlen;
    end else begin
      remaining <= remaining - 20'd1;
    end
  end

endmodule
