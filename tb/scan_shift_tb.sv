`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int MARGIN = 128;           // bits checked after the chain has filled

  localparam realtime PERIOD = 10.0;    // 100 MHz shift

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // CLOCKS
  // Both clocks run at the shift rate. The fabric clock lags by a quarter period, so the two domains
  // never share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // DESIGN
`ifdef LEVEL_TOP
  rim_top dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rim_partition dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CHAIN TABLE
  // One line per chain: index, length in flops, 1 when the chain is clocked by hclk.
  int          length   [CHAINS];
  bit          on_hclk  [CHAINS];
  int          rows     [CHAINS];
  bit          loaded = 1'b0;
  bit          table_ok = 1'b1;
  int unsigned seed = 32'h5ca1ab1e;

  initial begin
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    hclk_flag;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      on_hclk[c] = 1'b0;
      rows[c] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan-shift: no +chains=FILE given");
      table_ok = 1'b0;
    end else begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("scan-shift: cannot open %s", path);
        table_ok = 1'b0;
      end else begin
        while ($fscanf(file, "%d %d %d", index, chain_length, hclk_flag) == 3) begin
          if (index < 0 || index >= CHAINS || chain_length < 1) begin
            $display("scan-shift: bad chain table line %0d %0d %0d", index, chain_length, hclk_flag);
            table_ok = 1'b0;
          end else begin
            length[index] = chain_length;
            on_hclk[index] = hclk_flag != 0;
            rows[index]++;
          end
        end
        $fclose(file);
      end
    end
    for (int c = 0; c < CHAINS; c++)
      if (rows[c] != 1) begin
        $display("scan-shift: chain %0d has %0d rows in the chain table", c, rows[c]);
        table_ok = 1'b0;
      end

    // The first edges at time zero come from initialisation, not from the clocks, so the shift
    // starts a little later.
    #1;
    loaded = 1'b1;
  end

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge of the chain's clock and scan_out is sampled on the same
  // edge. After n rising edges the output must carry bit n - length of the pattern, inverted when
  // the chain has an odd number of flops.
  int          mismatches [CHAINS];
  int          unknowns   [CHAINS];
  int          checked    [CHAINS];
  int          first_bad  [CHAINS];
  bit          finished   [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire         shift_clock = on_hclk[c] ? hclk : clk;
    logic        data_in = 1'b0;
    logic [31:0] drive_state;
    logic [31:0] expect_state;
    int          edges = 0;
    logic        expected;

    assign scan_in[c] = data_in;

    initial begin
      mismatches[c] = 0;
      unknowns[c] = 0;
      checked[c] = 0;
      first_bad[c] = -1;
      finished[c] = 1'b0;
      wait (loaded);
      drive_state = seed ^ (32'h9e3779b9 * (c + 1));
      if (drive_state == 0)
        drive_state = 32'h1;
      expect_state = drive_state;
      data_in = drive_state[0];
    end

    always @(negedge shift_clock) begin
      if (loaded && table_ok && !finished[c]) begin
        edges++;
        if (edges >= length[c]) begin
          expected = expect_state[0] ^ length[c][0];
          if ($isunknown(scan_out[c]))
            unknowns[c]++;
          else if (scan_out[c] != expected)
            mismatches[c]++;
          if (first_bad[c] < 0 && scan_out[c] !== expected)
            first_bad[c] = edges;
          checked[c]++;
          expect_state = advance(expect_state);
        end
        drive_state = advance(drive_state);
        data_in = drive_state[0];
        if (edges == length[c] + MARGIN - 1)
          finished[c] = 1'b1;
      end
    end
  end

  // VERDICT
  initial begin
    int longest;
    int failed;
    int cycles;
    bit all_finished;

    wait (loaded);
    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] > longest)
        longest = length[c];

    // A chain that never finishes is reported as a failure after a generous time-out.
    cycles = 0;
    while (table_ok && cycles < longest + MARGIN + 16) begin
      @(posedge clk);
      cycles++;
      all_finished = 1'b1;
      for (int c = 0; c < CHAINS; c++)
        all_finished &= finished[c];
      if (all_finished)
        break;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (!table_ok || !finished[c] || mismatches[c] != 0 || unknowns[c] != 0 || checked[c] < MARGIN)
        failed++;
      $display("chain %0d length %0d clock %0s checked %0d mismatches %0d unknown %0d first_bad_edge %0d %0s",
               c, length[c], on_hclk[c] ? "hclk" : "clk", checked[c], mismatches[c], unknowns[c],
               first_bad[c],
               (table_ok && finished[c] && mismatches[c] == 0 && unknowns[c] == 0 && checked[c] >= MARGIN)
                 ? "PASS" : "FAIL");
    end
    $display("%s", failed == 0 ? "SCAN-SHIFT PASS" : "SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
