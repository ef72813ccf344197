// Estimate store: the macros, their read and write-back schedule, and the clear.
module rim_est_store
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        gate_en,

  // CLEAR
  input  logic        clear_en,
  input  logic [7:0]  clear_addr,

  // READ AT S0
  input  logic        rd_req,
  input  logic [6:0]  rd_brb,
  input  logic [2:0]  rd_ant,

  // WRITE-BACK
  input  logic        wb_valid,
  input  logic [6:0]  wb_brb,
  input  logic [2:0]  wb_ant,
  input  logic [63:0] wb_word,

  output logic [63:0] current
);

  logic gclk;

  rim_clkgate u_gate (
    .clk       (clk),
    .enable    (gate_en),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // PENDING WRITE
  // A read takes the macros first and the write follows on the next cycle.
  logic        wr_valid;
  logic [1:0]  wr_macro;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_go;

  assign wr_go = wr_valid & ~rd_req & ~clear_en;

  always_ff @(posedge gclk) begin
    if (rst | clear_en) begin
      wr_valid <= 1'b0;
    end else if (wb_valid) begin
      wr_valid <= 1'b1;
    end else if (wr_go) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (wb_valid) begin
      wr_macro <= wb_brb[6:5];
      wr_addr  <= {wb_ant, wb_brb[4:0]};
      wr_data  <= wb_word;
    end
  end

  // MACROS
  logic [1:0]  rd_macro;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata [NUM_MACROS];

  assign rd_macro  = rd_brb[6:5];
  assign mem_addr  = clear_en ? clear_addr : (rd_req ? {rd_ant, rd_brb[4:0]} : wr_addr);
  assign mem_wdata = clear_en ? '0 : wr_data;

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_macro
    logic ce;
    logic we;

    assign ce = clear_en | (rd_req & (rd_macro == 2'(m))) | (wr_go & (wr_macro == 2'(m)));
    assign we = clear_en | (wr_go & (wr_macro == 2'(m)));

    rim_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata[m])
    );
  end

  // CURRENT WORD
  logic       rd_s1;
  logic [1:0] rd_macro_s1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_s1 <= 1'b0;
    end else begin
      rd_s1 <= rd_req;
    end
    rd_macro_s1 <= rd_macro;
    if (rd_s1) begin
      current <= mem_rdata[rd_macro_s1];
    end
  end

endmodule
