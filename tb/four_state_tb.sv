`timescale 1ns/1ps

module four_state_tb;

  reg          clk = 1'b0;
  reg          hclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hresetn = 1'b0;
  reg  [255:0] fft_tdata;
  reg  [7:0]   fft_tvalid = 8'h00;
  reg  [7:0]   fft_tlast = 8'h00;
  reg  [39:0]  fft_tuser = 40'h0;
  wire [7:0]   fft_tready;
  wire [255:0] cmp_tdata;
  wire [7:0]   cmp_tvalid;
  wire [7:0]   cmp_tlast;
  wire [39:0]  cmp_tuser;
  reg  [511:0] bw_in_data;
  reg          bw_in_valid = 1'b0;
  wire [511:0] bw_out_data;
  wire         bw_out_valid;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'h0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'h0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  reg          frame_strobe = 1'b0;
  wire [35:0]  scan_out;

  always #0.5 clk = ~clk;

  initial begin
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  rim_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out),
    .fft_tdata     (fft_tdata),
    .fft_tvalid    (fft_tvalid),
    .fft_tlast     (fft_tlast),
    .fft_tuser     (fft_tuser),
    .fft_tready    (fft_tready),
    .cmp_tdata     (cmp_tdata),
    .cmp_tvalid    (cmp_tvalid),
    .cmp_tlast     (cmp_tlast),
    .cmp_tuser     (cmp_tuser),
    .bw_in_data    (bw_in_data),
    .bw_in_valid   (bw_in_valid),
    .bw_out_data   (bw_out_data),
    .bw_out_valid  (bw_out_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .frame_strobe  (frame_strobe)
  );

  // CHECKS
  // Outputs are sampled in the middle of their clock's cycle.
  integer unknown = 0;
  integer samples = 0;
  reg     core_checking = 1'b0;
  reg     fabric_checking = 1'b0;
  reg     bus_checking = 1'b0;

  task flag(input [8*16-1:0] name, input [63:0] value);
    begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("[%0.3f ns] %0s unknown: %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (bus_checking) begin
      samples = samples + 1;
      if ($isunknown(bw_out_valid)) flag("bw_out_valid", bw_out_valid);
    end
    if (core_checking) begin
      samples = samples + 1;
      if ($isunknown(fft_tready)) flag("fft_tready", fft_tready);
      if ($isunknown(cmp_tvalid)) flag("cmp_tvalid", cmp_tvalid);
      if ($isunknown(cmp_tlast)) flag("cmp_tlast", cmp_tlast);
      if ($isunknown(cmp_tuser)) flag("cmp_tuser", cmp_tuser);
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      samples = samples + 1;
      if ($isunknown(ahb_hreadyout)) flag("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) flag("ahb_hresp", ahb_hresp);
    end
  end

  // STIMULUS
  task ahb_read(input [11:0] addr, output [31:0] data);
    begin
      @(posedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= addr;
      ahb_hwrite <= 1'b0;
      @(posedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
      data = ahb_hrdata;
    end
  endtask

  integer      i;
  reg   [31:0] word;

  initial begin
    // Sample data is unknown throughout, only the controls are driven.
    fft_tdata = {256{1'bx}};
    bw_in_data = {512{1'bx}};

    repeat (4) @(posedge clk);
    bus_checking = 1'b1;
    repeat (12) @(posedge clk);
    #0.3 rst_n = 1'b1;
    while (hresetn !== 1'b1) @(posedge clk);
    core_checking = 1'b1;
    fabric_checking = 1'b1;

    for (i = 0; i < 400; i = i + 1) begin
      @(posedge clk);
      bw_in_valid <= i % 3 == 0;
      bw_in_data <= {16{$random}};
    end
    if (fft_tready !== 8'hFF) begin
      unknown = unknown + 1;
      $display("fft_tready %b after the store clear", fft_tready);
    end

    ahb_read(12'h000, word);
    if (word !== 32'h5249_4D00) begin
      unknown = unknown + 1;
      $display("ID read %h", word);
    end
    ahb_read(12'h008, word);
    $display("STATUS after reset %h", word);

    @(posedge clk);
    frame_strobe <= 1'b1;
    @(posedge clk);
    frame_strobe <= 1'b0;
    for (i = 0; i < 40; i = i + 1) begin
      @(posedge clk);
      fft_tvalid <= 8'hFF;
      fft_tdata <= {8{i[15:0], 16'h0100}};
      fft_tuser <= (i == 0) ? {8{5'b00001}} : 40'h0;
    end
    @(posedge clk);
    fft_tvalid <= 8'h00;
    fft_tdata <= {256{1'bx}};
    repeat (100) @(posedge clk);

    $display("%0d samples, %0d unknown", samples, unknown);
    if (unknown == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
  end

endmodule
