`timescale 1ns/1ps

module rim_tb;

  import rim_pkg::NUM_RB;

  // SIZES
  localparam int STREAMS      = 8;
  localparam int CHAINS       = 36;
  localparam int BUS_BITS     = 512;
  localparam int SC_PER_ANT   = 3276;
  localparam int LATENCY      = 8;
  localparam int BUS_LATENCY  = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int FLUSH_CYCLES = 32 + 256;
  localparam int MAX_BEATS    = 1 << 19;
  localparam int MAX_SYMBOLS  = 64;
  localparam int SLOT_SYMBOLS = 14;
  localparam int FRAME_SLOTS  = 20;
  localparam longint NEVER    = 64'h3fff_ffff_ffff_ffff;

  // REGISTER MAP
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_ENABLE   = 12'h010;
  localparam logic [11:0] REG_BAND     = 12'h014;
  localparam logic [11:0] REG_ANTENNAS = 12'h018;
  localparam logic [11:0] REG_SMOOTH   = 12'h01C;
  localparam logic [11:0] REG_LOOP     = 12'h020;
  localparam logic [11:0] REG_DELAY    = 12'h024;
  localparam logic [11:0] REG_SCRAMBLE = 12'h028;
  localparam logic [11:0] REG_SYMMASK  = 12'h02C;
  localparam logic [11:0] REG_SYMLEN0  = 12'h030;
  localparam logic [11:0] REG_SYMLEN   = 12'h034;
  localparam logic [31:0] ID_VALUE     = 32'h5249_4D00;

  localparam int ST_BUSY       = 0;
  localparam int ST_CORE_RESET = 1;
  localparam int ST_APPLY_DROP = 3;

  localparam logic [31:0] CTRL_APPLY = 32'd1;
  localparam logic [31:0] CTRL_FLUSH = 32'd2;

  // AHB RESPONSES
  // One letter per data-phase cycle: O ready and OKAY, w wait, e and E the two ERROR cycles.
  localparam string R_OKAY       = "O";
  localparam string R_OKAY_WAIT  = "wO";
  localparam string R_ERROR      = "eE";
  localparam string R_ERROR_WAIT = "weE";
  localparam string R_ERROR_ANY  = "any ERROR";

  // CLOCKS
  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // hclk starts at an odd offset, so the two clocks never share an edge
        #(0.313 * period_ns);
        forever #(period_ns) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic                rst_n = 1'b0;
  logic                hresetn = 1'b0;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [255:0]        fft_tdata;
  wire  [7:0]          fft_tvalid;
  wire  [7:0]          fft_tlast;
  wire  [39:0]         fft_tuser;
  wire  [7:0]          fft_tready;
  wire  [255:0]        cmp_tdata;
  wire  [7:0]          cmp_tvalid;
  wire  [7:0]          cmp_tlast;
  wire  [39:0]         cmp_tuser;
  logic [BUS_BITS-1:0] bw_in_data = '0;
  logic                bw_in_valid = 1'b0;
  wire  [BUS_BITS-1:0] bw_out_data;
  wire                 bw_out_valid;
  logic                ahb_hsel = 1'b0;
  logic [11:0]         ahb_haddr = '0;
  logic [1:0]          ahb_htrans = 2'b00;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize = 3'd2;
  logic [31:0]         ahb_hwdata = '0;
  wire                 ahb_hready;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  logic                frame_strobe = 1'b0;

  // The slave is alone on its bus, so its own ready is returned as HREADY.
  assign ahb_hready = ahb_hreadyout;

  rim_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .frame_strobe  (frame_strobe)
  );

  // RESULTS
  string run_name = "workload";
  int    errors = 0;
  int    reported = 0;
  int    sections = 0;
  int    report_max = 8;
  real   watchdog_ns = 100000.0;

  function automatic void fail(string what);
    errors++;
    if (reported < report_max) $display("[%0.3f ns] MISMATCH %s", $realtime, what);
    else if (reported == report_max) $display("[%0.3f ns] further mismatches are counted only", $realtime);
    reported++;
  endfunction

  function automatic void note(string what);
    $display("[%0.3f ns] %s", $realtime, what);
  endfunction

  // CASE FILES
  typedef struct {
    string name;
    int    enable;
    int    band;
    int    antennas;
    int    smooth;
    int    loop_word;
    int    delay;
    int    scramble;
    int    symmask;
    int    symlen;
    int    symbols;
    int    k2;
    int    enable2;
    int    band2;
    int    smooth2;
    int    loop2;
    int    scramble2;
    int    flush2;
    int    first_air;   // air symbol of case symbol 0, counted from the frame strobe
    bit    framed;      // tuser and tlast of every beat come from NAME.user.hex
    bit    looped;      // NAME.loop.hex gives the LOOP word of every symbol
    bit    own_streams; // NAME.stream.hex gives every stream beats of its own
    int    beats_per_symbol;
    int    total;
  } case_t;

  logic [32:0] cfg_mem [0:31];
  logic [32:0] in_mem  [0:MAX_BEATS-1];
  logic [32:0] out_mem [0:MAX_BEATS-1];
  logic [31:0] got_mem [0:MAX_BEATS-1];
  logic [8:0]  user_mem [0:MAX_BEATS-1];   // tuser, tlast in bit 5, first beat of a case symbol in bit 6
  int          sym_start [0:MAX_SYMBOLS];
  string       loaded_case = "";
  logic [32:0] loop_mem [0:MAX_SYMBOLS];    // LOOP a symbol
  logic [32:0] stream_mem [0:STREAMS];      // first line of each stream's beats
  int          stream_line [STREAMS];

  // STREAM BEATS
  typedef struct {
    logic [31:0] data;
    logic [31:0] want;
    logic        last;
    logic [4:0]  user;
    bit          check;       // compare the output with want
    bit          opens;       // first beat of a well-formed symbol
    bit          closes;      // last beat of a well-formed symbol
    int          gap;         // idle cycles before the beat is offered
    longint      not_before;  // earliest transfer cycle
    int          index;       // line in the case files, -1 for own beats
    int          symbol;
  } beat_t;

  beat_t       beat_q [STREAMS][$];
  beat_t       s_cur [STREAMS];
  logic        s_valid [STREAMS];

  longint      n_in [STREAMS];
  longint      n_checked [STREAMS];
  longint      n_compared [STREAMS];
  bit          mid_symbol [STREAMS];
  int          flush_allow [STREAMS];
  int          flush_seen [STREAMS];
  longint      flush_start [STREAMS];
  int          withdraw_allow [STREAMS];  // one-cycle tready drops expected from a withdrawn flush
  longint      withdraw_at [STREAMS];
  longint      ready_rise [STREAMS];
  longint      first_after_rise [STREAMS];
  longint      clear_after_reset [STREAMS];
  longint      first_in [STREAMS];
  longint      first_valid_out [STREAMS];
  longint      sym_in_first [STREAMS][MAX_SYMBOLS];
  longint      sym_in_last [STREAMS][MAX_SYMBOLS];
  longint      sym_out_last [STREAMS][MAX_SYMBOLS];
  int          input_from_symbol [STREAMS];
  longint      passthrough_after = NEVER;
  bit          sb_on = 1'b0;
  int          rb_gap [STREAMS];   // idle cycles before every fifth band RB, 0 for none
  int          sos_gap [STREAMS];  // idle cycles before every SOS inside a case symbol

  // Restarts inside a case symbol: cycles from the last beat of the RB before the SOS to the SOS
  int          sc_now [STREAMS];
  bit          sc_closed [STREAMS];
  longint      rb_end_at [STREAMS];
  int          rb_end_rb [STREAMS];
  int          restart_d [STREAMS][$];
  int          restart_rb [STREAMS][$];
  int          sym_errors [STREAMS][MAX_SYMBOLS];   // data mismatches by case symbol

  for (genvar p = 0; p < STREAMS; p++) begin : g_wire
    assign fft_tdata[32*p +: 32] = s_cur[p].data;
    assign fft_tlast[p]          = s_cur[p].last;
    assign fft_tuser[5*p +: 5]   = s_cur[p].user;
    assign fft_tvalid[p]         = s_valid[p];
  end

  task automatic clear_stream_state();
    for (int p = 0; p < STREAMS; p++) begin
      n_in[p] = 0;
      n_checked[p] = 0;
      n_compared[p] = 0;
      mid_symbol[p] = 1'b0;
      flush_allow[p] = 0;
      flush_seen[p] = 0;
      flush_start[p] = -1;
      withdraw_allow[p] = 0;
      withdraw_at[p] = -1;
      ready_rise[p] = -1;
      first_after_rise[p] = -1;
      clear_after_reset[p] = -1;
      first_in[p] = -1;
      first_valid_out[p] = -1;
      input_from_symbol[p] = MAX_SYMBOLS + 1;
      for (int k = 0; k < MAX_SYMBOLS; k++) begin
        sym_in_first[p][k] = -1;
        sym_in_last[p][k] = -1;
        sym_out_last[p][k] = -1;
      end
    end
  endtask

  initial begin
    for (int p = 0; p < STREAMS; p++) begin
      s_valid[p] = 1'b0;
      rb_gap[p] = 0;
      sos_gap[p] = 0;
      sc_now[p] = 0;
      sc_closed[p] = 1'b1;
      s_cur[p] = '{data: '0, want: '0, last: 1'b0, user: '0, check: 1'b0, opens: 1'b0, closes: 1'b0,
                   gap: 0, not_before: 0, index: -1, symbol: -1};
    end
    clear_stream_state();
  end

  // CORE RESET TRACKING
  longint rst_low_last = -1000;   // last edge that saw rst_n low
  longint rst_rise = -100000;     // first edge that saw it high again
  int     rst_low_run = 0;

  always @(posedge clk) begin
    if (!rst_n && !test_mode) begin
      rst_low_last <= cycle;
      rst_low_run <= rst_low_run + 1;
    end else begin
      if (rst_low_run > 0) rst_rise <= cycle;
      rst_low_run <= 0;
    end
  end

  function automatic void check_beat(int p, beat_t b, longint t, logic [31:0] data, logic last, logic [4:0] user);
    bit          plain = (t >= passthrough_after) || (b.symbol >= input_from_symbol[p]);
    logic [31:0] want = plain ? b.data : b.want;
    bit          compare = plain || b.check;
    n_checked[p]++;
    if (last !== b.last || user !== b.user)
      fail($sformatf("run %s stream %0d beat %0d (symbol %0d): tlast/tuser %b/%05b, expected %b/%05b",
                     run_name, p, b.index, b.symbol, last, user, b.last, b.user));
    // A beat that met a core reset on its way may leave with anything, so only its framing bits count.
    if (rst_low_last >= t - 4) compare = 1'b0;
    if (compare) begin
      n_compared[p]++;
      if (data !== want) begin
        fail($sformatf("run %s stream %0d beat %0d (symbol %0d, subcarrier %0d): expected %08h got %08h (input %08h)",
                       run_name, p, b.index, b.symbol, (b.index >= 0) ? b.index % SC_PER_ANT : -1, want, data, b.data));
        if (b.symbol >= 0 && b.symbol < MAX_SYMBOLS) sym_errors[p][b.symbol]++;
      end
    end
    if (p == 0 && b.index >= 0 && b.index < MAX_BEATS) got_mem[b.index] = data;
    if (b.closes && b.symbol >= 0 && b.symbol < MAX_SYMBOLS) sym_out_last[p][b.symbol] = cycle;
  endfunction

  // STREAM DRIVERS AND SCOREBOARD
  for (genvar p = 0; p < STREAMS; p++) begin : g_stream
    beat_t  hist_beat [16];
    bit     hist_valid [16];
    longint hist_cycle [16];
    int     gap_left = 0;
    bit     gap_loaded = 1'b0;
    bit     ready_q = 1'b0;
    longint low_from = 0;
    bit     low_reset = 1'b1;
    bit     low_mid = 1'b0;

    initial for (int i = 0; i < 16; i++) hist_valid[i] = 1'b0;

    always @(posedge clk) begin
      int j;
      int k;
      bit took;
      j = int'((cycle - LATENCY) & 64'd15);
      k = int'(cycle & 64'd15);
      took = s_valid[p] && fft_tready[p];

      // OUTPUT
      if (sb_on) begin
        if (cmp_tvalid[p] && first_valid_out[p] < 0) first_valid_out[p] = cycle;
        if (hist_valid[j]) begin
          if (!cmp_tvalid[p]) begin
            if (rst_low_last < hist_cycle[j] - 4)
              fail($sformatf("run %s stream %0d beat %0d (symbol %0d): no output %0d cycles after its transfer",
                             run_name, p, hist_beat[j].index, hist_beat[j].symbol, LATENCY));
          end else begin
            check_beat(p, hist_beat[j], hist_cycle[j], cmp_tdata[32*p +: 32], cmp_tlast[p], cmp_tuser[5*p +: 5]);
          end
        end else if (cmp_tvalid[p]) begin
          fail($sformatf("run %s stream %0d: output beat %08h with no input beat %0d cycles before",
                         run_name, p, cmp_tdata[32*p +: 32], LATENCY));
        end
      end

      // TREADY
      if (sb_on) begin
        // Edges are counted from the fall of rst_n. The synchronizer's two edges may still take a beat, and
        // from the third edge on the partition is in reset.
        if (fft_tready[p] && rst_low_run >= 2)
          fail($sformatf("run %s stream %0d: tready high on edge %0d after rst_n fell", run_name, p, rst_low_run + 1));
        if (ready_q && !fft_tready[p]) begin
          low_from = cycle;
          low_reset = (!rst_n && !test_mode) || (rst_low_last >= cycle - 8);
          low_mid = mid_symbol[p];
        end
        if (!fft_tready[p] && rst_low_run > 0) low_reset = 1'b1;
        if (!ready_q && fft_tready[p]) begin
          ready_rise[p] = cycle;
          if (low_reset) begin
            clear_after_reset[p] = cycle - rst_rise;
            if (cycle - rst_rise < CLEAR_CYCLES || cycle - rst_rise > CLEAR_CYCLES + 16)
              fail($sformatf("run %s stream %0d: tready rose %0d cycles after rst_n, expected the %0d-cycle clear and a synchronizer",
                             run_name, p, cycle - rst_rise, CLEAR_CYCLES));
          end else if (cycle - low_from == 1 && withdraw_allow[p] > 0) begin
            withdraw_allow[p]--;
            withdraw_at[p] = low_from;
          end else begin
            flush_seen[p]++;
            flush_start[p] = low_from;
            if (flush_allow[p] <= 0)
              fail($sformatf("run %s stream %0d: tready low for %0d cycles from cycle %0d with no flush or reset due",
                             run_name, p, cycle - low_from, low_from));
            else
              flush_allow[p]--;
            if (cycle - low_from < FLUSH_CYCLES || cycle - low_from > FLUSH_CYCLES + 3)
              fail($sformatf("run %s stream %0d: flush held tready low for %0d cycles, expected %0d",
                             run_name, p, cycle - low_from, FLUSH_CYCLES));
            if (low_mid)
              fail($sformatf("run %s stream %0d: flush started in the middle of a symbol", run_name, p));
          end
        end
      end
      ready_q = fft_tready[p];

      // TRANSFER
      hist_valid[k] = took;
      if (took) begin
        hist_beat[k] = s_cur[p];
        hist_cycle[k] = cycle;
        n_in[p]++;
        if (first_in[p] < 0) first_in[p] = cycle;
        if (ready_rise[p] >= 0 && first_after_rise[p] < ready_rise[p]) first_after_rise[p] = cycle;
        if (s_cur[p].user[0] && !s_cur[p].opens && s_cur[p].index >= 0 && !sc_closed[p]) begin
          restart_d[p].push_back(int'(cycle - rb_end_at[p]));
          restart_rb[p].push_back(rb_end_rb[p]);
        end
        sc_now[p] = (s_cur[p].user[0] || sc_closed[p]) ? 0 : sc_now[p] + 1;
        sc_closed[p] = s_cur[p].last;
        if (sc_now[p] % 12 == 11) begin
          rb_end_at[p] = cycle;
          rb_end_rb[p] = sc_now[p] / 12;
        end
        if (s_cur[p].opens) begin
          mid_symbol[p] = 1'b1;
          if (s_cur[p].symbol >= 0 && s_cur[p].symbol < MAX_SYMBOLS) sym_in_first[p][s_cur[p].symbol] = cycle;
        end
        if (s_cur[p].closes) begin
          mid_symbol[p] = 1'b0;
          if (s_cur[p].symbol >= 0 && s_cur[p].symbol < MAX_SYMBOLS) sym_in_last[p][s_cur[p].symbol] = cycle;
        end
      end

      // DRIVE
      if (!s_valid[p] || took) begin
        if (beat_q[p].size() != 0) begin
          if (!gap_loaded) begin
            gap_left = beat_q[p][0].gap;
            gap_loaded = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            s_valid[p] <= 1'b0;
          end else if (cycle + 1 >= beat_q[p][0].not_before) begin
            s_cur[p] <= beat_q[p].pop_front();
            s_valid[p] <= 1'b1;
            gap_loaded = 1'b0;
          end else begin
            s_valid[p] <= 1'b0;
          end
        end else begin
          s_valid[p] <= 1'b0;
        end
      end
    end
  end

  function automatic bit streams_idle();
    for (int p = 0; p < STREAMS; p++)
      if (beat_q[p].size() != 0 || s_valid[p]) return 1'b0;
    return 1'b1;
  endfunction

  // BEAM-WEIGHT BUS
  int                  bus_mode = 1;   // 0 idle, 1 random, 2 bursts, 3 every cycle, 4 single beats
  logic [BUS_BITS-1:0] bus_hist_data [8];
  bit                  bus_hist_valid [8];
  logic [BUS_BITS-1:0] bus_last = '0;
  bit                  bus_seen = 1'b0;
  longint              n_bus_in = 0;
  longint              n_bus_out = 0;
  int                  bus_left = 0;
  bit                  bus_on = 1'b0;
  bit                  bus_gate_test = 1'b0;     // test_mode as the stage clock gates hold it
  bit                  bus_loaded_test = 1'b0;   // the last edge loaded every stage through test_mode

  initial for (int i = 0; i < 8; i++) bus_hist_valid[i] = 1'b0;

  // The stage clock gates latch test_mode while clk is low, so the edge on which
  // test_mode falls still loads every data flop. That data shows one cycle later.
  always @(negedge clk) bus_gate_test = test_mode;

  function automatic logic [BUS_BITS-1:0] random_word();
    logic [BUS_BITS-1:0] w;
    for (int i = 0; i < BUS_BITS / 32; i++) w[32*i +: 32] = $urandom;
    return w;
  endfunction

  always @(posedge clk) begin
    int j;
    int k;
    bit v;
    j = int'((cycle - BUS_LATENCY) & 64'd7);
    k = int'(cycle & 64'd7);

    if (cycle >= BUS_LATENCY) begin
      if (bw_out_valid !== bus_hist_valid[j]) begin
        fail($sformatf("run %s bus: bw_out_valid %b, expected %b from %0d cycles before", run_name,
                       bw_out_valid, bus_hist_valid[j], BUS_LATENCY));
      end else if (bw_out_valid) begin
        n_bus_out++;
        if (bw_out_data !== bus_hist_data[j])
          fail($sformatf("run %s bus: beat data %h... differs from input %h...", run_name,
                         bw_out_data[63:0], bus_hist_data[j][63:0]));
        bus_last = bw_out_data;
        bus_seen = 1'b1;
      end else if (bus_loaded_test) begin
        bus_seen = 1'b0;
      end else if (bus_seen && bw_out_data !== bus_last) begin
        fail($sformatf("run %s bus: bw_out_data changed without bw_out_valid", run_name));
      end
    end
    bus_loaded_test = bus_gate_test;
    bus_hist_valid[k] = bw_in_valid;
    bus_hist_data[k] = bw_in_data;
    if (bw_in_valid) n_bus_in++;

    case (bus_mode)
      1: v = ($urandom % 2) == 0;
      2: begin
        if (bus_left == 0) bus_left = 1 + int'($urandom % 12);
        bus_left--;
        v = (bus_left % 12) < 6 ? 1'b1 : ((cycle % 3) == 0);
      end
      3: v = 1'b1;
      4: v = (cycle % 5) == 0;
      default: v = 1'b0;
    endcase
    bw_in_valid <= v && bus_on;
    bw_in_data <= random_word();
  end

  // FRAME STROBE
  longint strobe_seen = -1;

  always @(posedge clk) if (frame_strobe) strobe_seen <= cycle;

  task automatic pulse_strobe();
    @(posedge clk);
    frame_strobe <= 1'b1;
    @(posedge clk);
    frame_strobe <= 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_cycle(longint end_cycle);
    while (cycle < end_cycle) @(posedge clk);
  endtask

  task automatic wait_cycles(longint n);
    wait_cycle(cycle + n);
  endtask

  // AHB-LITE MASTER
  localparam int K_READ  = 0;
  localparam int K_WRITE = 1;
  localparam int K_IDLE  = 2;   // address phase that is not a transfer
  localparam int K_RESET = 3;   // fabric reset, released on an hclk edge

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic        sel;
    string       shape;
    bit          chain;   // address phase may overlap the previous data phase
    int          cycles;
    bit          poke;    // drive a write address phase during the reset
    int          id;
  } ahb_req_t;

  ahb_req_t    ahb_q [$];
  int          ahb_issued = 0;
  int          ahb_done = 0;
  event        ahb_moved;   // ahb_done changed
  logic [31:0] ahb_rdata [int];
  int          n_ahb = 0;

  ahb_req_t    a_req;
  ahb_req_t    d_req;
  ahb_req_t    r_req;
  bit          a_busy = 1'b0;
  bit          d_busy = 1'b0;
  bit          r_busy = 1'b1;
  int          r_left = 8;
  string       d_shape = "";

  function automatic ahb_req_t ahb_op(int kind, logic [11:0] addr, logic [31:0] wdata, string shape,
                                      logic [2:0] size = 3'd2, bit chain = 1'b0);
    ahb_req_t r;
    r.kind = kind;
    r.addr = addr;
    r.size = size;
    r.wdata = wdata;
    r.trans = 2'b10;
    r.sel = 1'b1;
    r.shape = shape;
    r.chain = chain;
    r.cycles = 0;
    r.poke = 1'b0;
    r.id = 0;
    return r;
  endfunction

  initial r_req = ahb_op(K_RESET, '0, '0, "");

  function automatic void ahb_finish(ahb_req_t r, string shape, logic [31:0] rdata);
    bit ok;
    ok = (shape == r.shape) || (r.shape == R_ERROR_ANY && (shape == R_ERROR || shape == R_ERROR_WAIT));
    n_ahb++;
    if (!ok)
      fail($sformatf("run %s AHB %s at 0x%03h size %0d data %08h: response %s, expected %s",
                     run_name, r.kind == K_READ ? "read" : (r.kind == K_WRITE ? "write" : "idle"),
                     r.addr, r.size, r.wdata, shape, r.shape));
    ahb_rdata[r.id] = rdata;
    ahb_done = r.id;
  endfunction

  always @(posedge hclk) begin
    int done_before;
    done_before = ahb_done;

    // DATA PHASE
    if (d_busy) begin
      d_shape = {d_shape, ahb_hreadyout ? (ahb_hresp ? "E" : "O") : (ahb_hresp ? "e" : "w")};
      if (ahb_hreadyout || d_shape.len() >= 8) begin
        ahb_finish(d_req, d_shape, ahb_hrdata);
        d_busy = 1'b0;
      end
    end

    // ADDRESS PHASE
    if (a_busy && ahb_hreadyout) begin
      d_req = a_req;
      d_busy = 1'b1;
      d_shape = "";
      a_busy = 1'b0;
      ahb_hwdata <= a_req.wdata;
    end

    // RESET
    if (r_busy) begin
      r_left--;
      if (r_left <= 0) begin
        hresetn <= 1'b1;
        r_busy = 1'b0;
        ahb_done = r_req.id;
      end
    end

    // NEXT REQUEST
    if (!a_busy && !r_busy && ahb_q.size() != 0) begin
      if (ahb_q[0].kind == K_RESET) begin
        if (!d_busy) begin
          r_req = ahb_q.pop_front();
          r_busy = 1'b1;
          r_left = r_req.cycles;
          hresetn <= 1'b0;
        end
      end else if (!d_busy || ahb_q[0].chain) begin
        a_req = ahb_q.pop_front();
        a_busy = 1'b1;
        ahb_hsel <= a_req.sel;
        ahb_htrans <= a_req.trans;
        ahb_haddr <= a_req.addr;
        ahb_hwrite <= a_req.kind == K_WRITE || a_req.kind == K_IDLE;
        ahb_hsize <= a_req.size;
      end
    end

    if (r_busy && r_req.poke) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= r_req.addr;
      ahb_hwrite <= 1'b1;
      ahb_hsize <= 3'd2;
      ahb_hwdata <= r_req.wdata;
    end else if (!a_busy) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
    end
    if (ahb_done != done_before) -> ahb_moved;
  end

  task automatic ahb_push(ahb_req_t r, output int id);
    ahb_issued++;
    r.id = ahb_issued;
    id = ahb_issued;
    ahb_q.push_back(r);
  endtask

  // A wait on the task's own expression gave every call site a trigger of its own, which the simulator
  // evaluated in every time step. All waits now share one event.
  task automatic ahb_wait(int id);
    while (ahb_done < id) @(ahb_moved);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, string shape = "");
    int id;
    if (shape == "") shape = (addr == REG_CTRL) ? R_OKAY_WAIT : R_OKAY;
    ahb_push(ahb_op(K_WRITE, addr, data, shape), id);
    ahb_wait(id);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    ahb_push(ahb_op(K_READ, addr, '0, R_OKAY), id);
    ahb_wait(id);
    data = ahb_rdata[id];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] v;
    reg_read(addr, v);
    if ((v & mask) !== (want & mask))
      fail($sformatf("run %s %s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h",
                     run_name, what, v, addr, want, mask));
  endtask

  task automatic fabric_reset(int hclk_cycles, bit poke = 1'b0);
    ahb_req_t r;
    int id;
    r = ahb_op(K_RESET, REG_ENABLE, 32'h77, "");
    r.cycles = hclk_cycles;
    r.poke = poke;
    ahb_push(r, id);
  endtask

  task automatic wait_status(int bit_index, logic value, int reads, string what);
    logic [31:0] v;
    int n = 0;
    do begin
      reg_read(REG_STATUS, v);
      n++;
    end while (v[bit_index] !== value && n < reads);
    if (v[bit_index] !== value)
      fail($sformatf("run %s %s: STATUS bit %0d still %b after %0d reads", run_name, what, bit_index, v[bit_index], n));
  endtask

  // CORE RESET
  task automatic core_reset_assert(real phase = 0.3);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(real phase = 0.3);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b1;
  endtask

  // CASE RUNNER
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output case_t c, output bit ok);
    string base = {"tests/cases/", name};
    ok = 1'b0;
    c.name = name;
    foreach (cfg_mem[i]) cfg_mem[i] = 33'h1_0000_0000;
    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"})) begin
      fail($sformatf("run %s case %s: a case file is missing under tests/cases", run_name, name));
      return;
    end
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    if (cfg_mem[16][32] || !cfg_mem[18][32]) begin
      fail($sformatf("run %s case %s: configuration file does not hold 17 or 18 words", run_name, name));
      return;
    end
    c.enable    = int'(cfg_mem[0][31:0]);
    c.band      = int'(cfg_mem[1][31:0]);
    c.antennas  = int'(cfg_mem[2][31:0]);
    c.smooth    = int'(cfg_mem[3][31:0]);
    c.loop_word = int'(cfg_mem[4][31:0]);
    c.delay     = int'(cfg_mem[5][31:0]);
    c.scramble  = int'(cfg_mem[6][31:0]);
    c.symmask   = int'(cfg_mem[7][31:0]);
    c.symlen    = int'(cfg_mem[8][31:0]);
    c.symbols   = int'(cfg_mem[9][31:0]);
    c.k2        = int'(cfg_mem[10][31:0]);
    c.enable2   = int'(cfg_mem[11][31:0]);
    c.band2     = int'(cfg_mem[12][31:0]);
    c.smooth2   = int'(cfg_mem[13][31:0]);
    c.loop2     = int'(cfg_mem[14][31:0]);
    c.scramble2 = int'(cfg_mem[15][31:0]);
    c.flush2    = int'(cfg_mem[16][31:0]);
    c.first_air = cfg_mem[17][32] ? 0 : int'(cfg_mem[17][31:0]);
    c.framed    = file_exists({base, ".user.hex"});
    c.looped    = file_exists({base, ".loop.hex"});
    c.own_streams = file_exists({base, ".stream.hex"});
    c.beats_per_symbol = (c.antennas + 1) * SC_PER_ANT;
    c.total = c.symbols * c.beats_per_symbol;
    if (c.antennas > 7 || c.symbols < 1 || c.symbols > MAX_SYMBOLS || 2 * c.total > MAX_BEATS - 1 ||
        c.symlen < c.beats_per_symbol + 8 || c.k2 >= c.symbols || c.first_air >= FRAME_SLOTS * SLOT_SYMBOLS) begin
      fail($sformatf("run %s case %s: configuration out of the bench's range", run_name, name));
      return;
    end

    if (c.looped) begin
      foreach (loop_mem[i]) loop_mem[i] = 33'h1_0000_0000;
      $readmemh({base, ".loop.hex"}, loop_mem);
      if (loop_mem[c.symbols - 1][32] || !loop_mem[c.symbols][32] || loop_mem[0][31:0] != c.loop_word) begin
        fail($sformatf("run %s case %s: NAME.loop.hex does not give LOOP 0x%08h and %0d words in all",
                       run_name, name, c.loop_word, c.symbols));
        return;
      end
    end

    // A case symbol with restarts holds at most two symbols' beats (a symbol cut short, then the whole
    // symbol), so its beats are counted from the marks of NAME.user.hex within that bound.
    if (loaded_case != name) begin
      for (int k = 0; k <= c.symbols; k++) sym_start[k] = k * c.beats_per_symbol;
      if (c.framed) begin
        int starts = 0;
        int beats = 0;
        int bound = 2 * c.total;
        for (int i = 0; i <= bound; i++) user_mem[i] = 9'h100;
        $readmemh({base, ".user.hex"}, user_mem);
        while (beats < bound && !user_mem[beats][8]) begin
          if (user_mem[beats][6]) begin
            if (starts < c.symbols) sym_start[starts] = beats;
            starts++;
          end
          beats++;
        end
        sym_start[c.symbols] = beats;
        if (starts != c.symbols || !user_mem[0][6] || !user_mem[bound][8]) begin
          fail($sformatf("run %s case %s: NAME.user.hex does not mark %0d symbols within %0d beats",
                         run_name, name, c.symbols, bound));
          return;
        end
      end
    end
    c.total = sym_start[c.symbols];

    // STREAMS OF THEIR OWN
    // Stream p's beats follow those of stream p - 1 in NAME.in.hex and NAME.out.hex, and all streams share
    // the framing of NAME.user.hex.
    foreach (stream_line[p]) stream_line[p] = 0;
    if (c.own_streams) begin
      foreach (stream_mem[i]) stream_mem[i] = 33'h1_0000_0000;
      $readmemh({base, ".stream.hex"}, stream_mem);
      for (int p = 0; p < STREAMS; p++) begin
        if (stream_mem[p][32] || stream_mem[p][31:0] != p * c.total) begin
          fail($sformatf("run %s case %s: NAME.stream.hex does not start stream %0d on line %0d", run_name, name, p,
                         p * c.total));
          return;
        end
        stream_line[p] = p * c.total;
      end
      if (!stream_mem[STREAMS][32] || case_lines(c) >= MAX_BEATS) begin
        fail($sformatf("run %s case %s: NAME.stream.hex holds more than %0d words or the beats exceed the bench",
                       run_name, name, STREAMS));
        return;
      end
    end

    // Marks on the last expected line and the one after it show a short or long file. Clearing the whole
    // memory instead took about 0.1 s of run time for every case loaded.
    if (loaded_case != name) begin
      in_mem[case_lines(c) - 1] = 33'h1_0000_0000;
      in_mem[case_lines(c)] = 33'h1_0000_0000;
      out_mem[case_lines(c) - 1] = 33'h1_0000_0000;
      out_mem[case_lines(c)] = 33'h1_0000_0000;
      $readmemh({base, ".in.hex"}, in_mem);
      $readmemh({base, ".out.hex"}, out_mem);
      loaded_case = name;
    end
    if (in_mem[case_lines(c) - 1][32] || !in_mem[case_lines(c)][32] || out_mem[case_lines(c) - 1][32] ||
        !out_mem[case_lines(c)][32]) begin
      fail($sformatf("run %s case %s: stimulus or expected file does not hold %0d beats", run_name, name,
                     case_lines(c)));
      loaded_case = "";
      return;
    end
    ok = 1'b1;
  endtask

  // Lines of NAME.in.hex and NAME.out.hex
  function automatic int case_lines(case_t c);
    return c.own_streams ? STREAMS * c.total : c.total;
  endfunction

  // 0 compares with the input, 1 with the expected file, 2 leaves the data unchecked
  function automatic int want_mode(case_t c, int p, int k);
    bit first = c.enable[p];
    bit second = (c.k2 > 0) ? c.enable2[p] : first;
    if (!first && !second) return 0;
    if (first && second) return 1;
    if (first) return (k < c.k2) ? 1 : 0;
    return (k < c.k2) ? 0 : 2;
  endfunction

  task automatic case_write(case_t c, logic [31:0] ctrl, int symlen0 = 0);
    logic [31:0] v;
    reg_write(REG_ENABLE, c.enable);
    reg_write(REG_BAND, c.band);
    reg_write(REG_ANTENNAS, c.antennas);
    reg_write(REG_SMOOTH, c.smooth);
    reg_write(REG_LOOP, c.loop_word);
    reg_write(REG_DELAY, c.delay);
    reg_write(REG_SCRAMBLE, c.scramble);
    reg_write(REG_SYMMASK, c.symmask);
    reg_write(REG_SYMLEN0, (symlen0 > 0) ? symlen0 : c.symlen);
    reg_write(REG_SYMLEN, c.symlen);
    reg_write(REG_CTRL, ctrl);
    reg_read(REG_STATUS, v);
    if (!v[ST_BUSY]) fail($sformatf("run %s case %s: BUSY not set after APPLY", run_name, c.name));
  endtask

  // Loads the written configuration at a strobe, then starts the case's frame with a second strobe. The
  // context published at the second strobe carries the new flush number, so every partition flushes then.
  task automatic case_start(case_t c, output longint t0);
    int seen_before [STREAMS];
    bit done;
    longint limit;
    wait_cycles(24);
    for (int p = 0; p < STREAMS; p++) begin
      flush_allow[p]++;
      seen_before[p] = flush_seen[p];
    end
    pulse_strobe();
    wait_status(ST_BUSY, 1'b0, 40, $sformatf("case %s load at the strobe", c.name));
    wait_cycle(strobe_seen + 900);
    pulse_strobe();
    t0 = strobe_seen;
    limit = t0 + FLUSH_CYCLES + 200;
    do begin
      @(posedge clk);
      done = 1'b1;
      for (int p = 0; p < STREAMS; p++) if (flush_seen[p] == seen_before[p]) done = 1'b0;
    end while (!done && cycle < limit);
    if (!done) begin
      fail($sformatf("run %s case %s: no flush after the context publication at the frame strobe", run_name, c.name));
      for (int p = 0; p < STREAMS; p++) if (flush_seen[p] == seen_before[p]) flush_allow[p]--;
    end
  endtask

  // Symbol k of the case starts 16 cycles after air symbol k ends, or 8 when SYMLEN leaves less slack, so
  // that it still ends before the next boundary. gap_mask selects streams that get idle cycles, as many as
  // the symbol's slack allows.
  function automatic int case_lead(case_t c);
    return (c.symlen - c.beats_per_symbol < 16) ? 8 : 16;
  endfunction

  task automatic case_push(case_t c, longint t0, int first_symbol, int last_symbol, int gap_mask,
                           longint start_override = -1);
    beat_t b;
    int    budget [STREAMS];
    int    mode [STREAMS];
    int    start = applied_band(c.band);
    for (int k = first_symbol; k <= last_symbol; k++) begin
      int beats = sym_start[k + 1] - sym_start[k];
      for (int p = 0; p < STREAMS; p++) begin
        sym_in_first[p][k] = -1;
        sym_in_last[p][k] = -1;
        budget[p] = gap_mask[p] ? c.symlen - beats - 16 - 40 : 0;
        mode[p] = want_mode(c, p, k);
        if (rb_gap[p] > 0 && rb_gap[p] * (c.antennas + 1) * (NUM_RB / 5) > c.symlen - beats - case_lead(c) - 40)
          fail($sformatf("run %s case %s: gaps of %0d cycles do not fit symbol %0d", run_name, c.name, rb_gap[p], k));
      end
      for (int i = 0; i < beats; i++) begin
        int idx = sym_start[k] + i;
        int rb = (i % SC_PER_ANT) / 12 - start;
        b.last = c.framed ? user_mem[idx][5] : (i % SC_PER_ANT) == SC_PER_ANT - 1;
        b.user = c.framed ? user_mem[idx][4:0] : {4'((c.first_air + k) % SLOT_SYMBOLS), i == 0};
        b.opens = i == 0;
        b.closes = i == beats - 1;
        b.not_before = (i != 0) ? 0 : (start_override >= 0 ? start_override : t0 + longint'(k + 1) * c.symlen + case_lead(c));
        b.symbol = k;
        for (int p = 0; p < STREAMS; p++) begin
          b.index = stream_line[p] + idx;
          b.data = in_mem[b.index][31:0];
          b.want = (mode[p] == 1) ? out_mem[b.index][31:0] : in_mem[b.index][31:0];
          b.check = mode[p] != 2;
          b.gap = 0;
          if (budget[p] > 0 && ($urandom % 29) == 0) begin
            b.gap = 1 + int'($urandom % 4);
            if (b.gap > budget[p]) b.gap = budget[p];
            budget[p] -= b.gap;
          end
          if (rb_gap[p] > 0 && i % 12 == 0 && rb > 0 && rb < NUM_RB && rb % 5 == 0) b.gap = rb_gap[p];
          if (sos_gap[p] > 0 && i != 0 && b.user[0]) b.gap = sos_gap[p];
          beat_q[p].push_back(b);
        end
      end
    end
  endtask

  function automatic int applied_band(int band);
    return (band > 273 - NUM_RB) ? 273 - NUM_RB : band;
  endfunction

  task automatic case_second(case_t c, longint t0, int offset);
    longint boundary = t0 + longint'(c.k2) * c.symlen;
    wait_cycle(boundary - c.symlen + offset);
    reg_write(REG_ENABLE, c.enable2);
    reg_write(REG_BAND, c.band2);
    reg_write(REG_SMOOTH, c.smooth2);
    reg_write(REG_LOOP, c.loop2);
    reg_write(REG_SCRAMBLE, c.scramble2);
    // A load that changes the BAND or SCRAMBLE register flushes by itself.
    if (c.flush2 != 0 || c.band2[7:0] != c.band[7:0] || c.scramble2[15:0] != c.scramble[15:0])
      for (int p = 0; p < STREAMS; p++) flush_allow[p]++;
    reg_write(REG_CTRL, (c.flush2 != 0) ? (CTRL_APPLY | CTRL_FLUSH) : CTRL_APPLY);
    if (cycle > boundary - 64)
      fail($sformatf("run %s case %s: second configuration applied %0d cycles before the boundary",
                     run_name, c.name, boundary - cycle));
    note($sformatf("case %s: second configuration written from offset %0d of air symbol %0d, APPLY done %0d cycles before its end",
                   c.name, offset, c.k2 - 1, boundary - cycle));
  endtask

  // LOOP of symbol k is written and applied in air symbol k - 1, once the load at its start is done
  task automatic case_loops(case_t c, longint t0);
    int applied = 0;
    for (int k = 1; k < c.symbols; k++) begin
      longint boundary = t0 + longint'(k) * c.symlen;
      if (loop_mem[k][31:0] == loop_mem[k - 1][31:0]) continue;
      wait_cycle(boundary - c.symlen + 100);
      wait_status(ST_BUSY, 1'b0, 40, $sformatf("case %s load before the LOOP of symbol %0d", c.name, k));
      reg_write(REG_LOOP, loop_mem[k][31:0]);
      reg_write(REG_CTRL, CTRL_APPLY);
      if (cycle > boundary - 64)
        fail($sformatf("run %s case %s: LOOP of symbol %0d applied %0d cycles before its boundary",
                       run_name, c.name, k, boundary - cycle));
      applied++;
    end
    note($sformatf("case %s: %0d LOOP loads, one for each change of the schedule", c.name, applied));
  endtask

  task automatic wait_drain(longint limit);
    longint end_cycle = cycle + limit;
    while (!streams_idle() && cycle < end_cycle) @(posedge clk);
    if (!streams_idle()) fail($sformatf("run %s: streams did not drain", run_name));
    wait_cycles(LATENCY + 4);
  endtask

  function automatic real band_power(case_t c, int k, int which);
    real sum = 0.0;
    int  start = applied_band(c.band);
    for (int a = 0; a <= c.antennas; a++) begin
      for (int s = 12 * start; s < 12 * (start + NUM_RB); s++) begin
        int idx = k * c.beats_per_symbol + a * SC_PER_ANT + s;
        logic [31:0] w = (which == 0) ? in_mem[idx][31:0] : ((which == 1) ? out_mem[idx][31:0] : got_mem[idx]);
        real re = real'($signed(w[15:0]));
        real im = real'($signed(w[31:16]));
        sum += re * re + im * im;
      end
    end
    return sum;
  endfunction

  function automatic real db(real ratio);
    return (ratio > 0.0) ? 10.0 * $log10(ratio) : -999.0;
  endfunction

  task automatic report_depth(case_t c);
    for (int k = 0; k < c.symbols; k++) begin
      real pin = band_power(c, k, 0);
      note($sformatf("case %s symbol %0d stream 0: band output over input %0.1f dB, model %0.1f dB",
                     c.name, k, db(band_power(c, k, 2) / pin), db(band_power(c, k, 1) / pin)));
    end
  endtask

  task automatic case_summary(case_t c);
    longint cmp_total = 0;
    for (int p = 0; p < STREAMS; p++) cmp_total += n_compared[p];
    note($sformatf("case %s: %0d symbols, %0d beats a stream, %0d output beats compared so far",
                   c.name, c.symbols, c.total, cmp_total));
  endtask

  // Each symbol must be taken while the context of its air symbol is published, and end before the next
  // boundary. A flush can make its start late.
  task automatic check_windows(case_t c, longint t0);
    longint latest = 0;
    int     latest_symbol = 0;
    for (int p = 0; p < STREAMS; p++) begin
      for (int k = 0; k < c.symbols; k++) begin
        longint published = t0 + longint'(k + 1) * c.symlen;
        if (sym_in_first[p][k] < published + 8 || sym_in_last[p][k] < sym_in_first[p][k] ||
            sym_in_last[p][k] >= published + c.symlen)
          fail($sformatf("run %s case %s stream %0d symbol %0d: taken from cycle %0d to %0d, outside %0d to %0d",
                         run_name, c.name, p, k, sym_in_first[p][k] - published, sym_in_last[p][k] - published,
                         8, c.symlen - 1));
        else if (sym_in_first[p][k] - published > latest) begin
          latest = sym_in_first[p][k] - published;
          latest_symbol = k;
        end
      end
    end
    note($sformatf("case %s: latest start %0d cycles after its boundary (symbol %0d)", c.name, latest, latest_symbol));
  endtask

  // Every enabled partition gives the case's output, so enable overrides the case's ENABLE (and ENABLE2 when
  // they agree) to compare more partitions with the model and keep the others as pass-through. A spacing of
  // up to 16 replaces SYMLEN, so that each symbol starts that many cycles after the last beat of the one
  // before.
  task automatic run_case(string name, int gap_mask = 0, int offset = -1, bit depth = 1'b0, int enable = -1,
                          int spacing = 0);
    case_t  c;
    bit     ok;
    longint t0;
    int     errors_before = errors;
    load_case(name, c, ok);
    if (!ok) return;
    if (enable >= 0) begin
      if (c.k2 == 0 || c.enable2 == c.enable) c.enable2 = enable;
      c.enable = enable;
    end
    if (spacing > 0) c.symlen = c.beats_per_symbol + spacing - 1;
    sections++;
    case_write(c, CTRL_APPLY | CTRL_FLUSH);
    case_start(c, t0);
    case_push(c, t0, 0, c.symbols - 1, gap_mask);
    if (c.k2 > 0) begin
      int off = (offset >= 0) ? offset : c.symlen / 2;
      fork case_second(c, t0, off); join_none
    end
    if (c.looped) fork case_loops(c, t0); join_none
    wait_drain(longint'(c.symbols + 2) * c.symlen);
    note($sformatf("case %s: frame strobe at cycle %0d, %0d flushes on stream 0 so far, the last %0d cycles after the strobe",
                   c.name, t0, flush_seen[0], flush_start[0] - t0));
    for (int p = 0; p < STREAMS; p++) begin
      if (flush_allow[p] > 0)
        fail($sformatf("run %s case %s stream %0d: %0d flush(es) due but not seen", run_name, c.name, p, flush_allow[p]));
      flush_allow[p] = 0;
    end
    check_windows(c, t0);
    if (depth) report_depth(c);
    case_summary(c);
    note($sformatf("case %s: %0d mismatches", c.name, errors - errors_before));
  endtask

  // RUNS
  task automatic power_up();
    bus_on = 1'b1;
    repeat (16) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    sb_on = 1'b1;
    wait_cycles(CLEAR_CYCLES + 40);
    if (fft_tready !== 8'hFF) fail($sformatf("run %s: tready 0x%02h after the power-up clear", run_name, fft_tready));
    while (!hresetn) @(posedge clk);
  endtask

  task automatic run_workload();
    longint span = 0;
    watchdog_ns = 400000.0;
    run_case("workload");
    for (int p = 0; p < STREAMS; p++) begin
      if (sym_in_first[p][0] < 0 || sym_out_last[p][0] < 0) begin
        fail($sformatf("run %s stream %0d: symbol 0 not seen whole", run_name, p));
      end else if (sym_out_last[p][0] - sym_in_first[p][0] + 1 > span) begin
        span = sym_out_last[p][0] - sym_in_first[p][0] + 1;
      end
    end
    $display("FIGURE symbol_cycles %0d", span);
    $display("FIGURE latency_cycles %0d", first_valid_out[0] - first_in[0]);
  endtask

  task automatic run_converge();
    watchdog_ns = 250000.0;
    run_case("converge", 0, -1, 1'b1, 8'hFF);
    run_case("adjacent", 0, -1, 1'b1, 8'hFE);
    run_case("fullscale", 0, -1, 1'b1, 8'hFF);
    run_case("pullin", 0, -1, 1'b1, 8'hFF);
    run_case("threshold", 0, -1, 1'b0, 8'hFF);
  endtask

  task automatic run_band_edges();
    watchdog_ns = 200000.0;
    run_case("band0", 0, -1, 1'b0, 8'h0F);
    run_case("bandmid", 0, -1, 1'b0, 8'hF0);
    run_case("band177", 0, -1, 1'b0, 8'h3C);
    // The band ends on the tlast, so the last RB's tracking error joins the sum while the slope save is in
    // flight.
    run_case("track177", 0, -1, 1'b0, 8'hFF);
    run_gain_boundary();
  endtask

  task automatic run_pullin();
    watchdog_ns = 100000.0;
    run_case("pullin", 0, -1, 1'b1, 8'hFF);
  endtask

  task automatic run_reconfig();
    case_t c;
    bit    ok;
    watchdog_ns = 300000.0;
    load_case("reconfig", c, ok);
    if (!ok) return;
    // early in the air symbol, inside the stream of the symbol before, and at the latest allowed offset
    run_case("reconfig", 0, 20, 1'b0, 8'h0F);
    run_case("reconfig", 0, c.symlen / 2 + 37, 1'b0, 8'hF0);
    run_case("reconfig", 0, c.symlen - 64 - 80, 1'b1, 8'hFF);
  endtask

  // Symbols 8 idle cycles apart, so that every window opens while the antenna's previous slope save is
  // still in flight. Sixteen symbols reach slot 1.
  task automatic run_long();
    case_t c;
    bit    ok;
    int    widest = 0;
    watchdog_ns = 200000.0;
    run_case("long", 0, -1, 1'b1, 8'hFF);
    load_case("long", c, ok);
    if (!ok) return;
    for (int p = 0; p < STREAMS; p++) begin
      for (int k = 1; k < c.symbols; k++) begin
        int idle = int'(sym_in_first[p][k] - sym_in_last[p][k - 1]) - 1;
        if (idle > widest) widest = idle;
      end
    end
    if (widest > 8) fail($sformatf("run %s: %0d idle cycles between symbols, expected at most 8", run_name, widest));
    note($sformatf("case long: at most %0d idle cycles between symbols", widest));
    expect_events(8'h00, 8'h00, "events after the long case");
    run_frame_wrap();
  endtask

  // LAST SLOT OF A FRAME
  // Symbols of 100 and 2 cycles reach slot 19 in 2,400 cycles. Symbols 1 to 10 of slot 19 last 90 cycles,
  // which leaves room for the APPLY of the case's own lengths, and the case's symbols then take the
  // contexts of slot 19 and, past the end of the frame without a strobe, of slot 0. No context is valid
  // before that, so the flush of the first APPLY runs at the case's first symbol.
  task automatic run_frame_wrap();
    localparam int SHORT_FIRST = 100;
    localparam int SHORT       = 2;
    localparam int MIDDLE      = 90;
    case_t  c;
    bit     ok;
    longint t0;
    longint start [0:FRAME_SLOTS * SLOT_SYMBOLS + MAX_SYMBOLS + 1];
    int     middle_from;
    int     last_published;
    load_case("slot19", c, ok);
    if (!ok) return;
    middle_from = (c.first_air / SLOT_SYMBOLS) * SLOT_SYMBOLS + 1;
    if (c.first_air % SLOT_SYMBOLS < 2 || c.symbols < 2) begin
      fail($sformatf("run %s case %s: the case must start at symbol 2 or later of a slot", run_name, c.name));
      return;
    end
    c.enable = 8'hFF;
    sections++;

    // SHORT SYMBOLS
    reg_write(REG_ENABLE, c.enable);
    reg_write(REG_BAND, c.band);
    reg_write(REG_ANTENNAS, c.antennas);
    reg_write(REG_SMOOTH, c.smooth);
    reg_write(REG_LOOP, c.loop_word);
    reg_write(REG_DELAY, c.delay);
    reg_write(REG_SCRAMBLE, c.scramble);
    reg_write(REG_SYMMASK, c.symmask);
    reg_write(REG_SYMLEN0, SHORT_FIRST);
    reg_write(REG_SYMLEN, SHORT);
    reg_write(REG_CTRL, CTRL_APPLY | CTRL_FLUSH);
    for (int p = 0; p < STREAMS; p++) flush_allow[p]++;
    wait_cycles(24);
    pulse_strobe();
    wait_status(ST_BUSY, 1'b0, 40, "load of the short symbols at the strobe");
    reg_write(REG_SYMLEN0, c.symlen);
    reg_write(REG_SYMLEN, MIDDLE);
    pulse_strobe();
    t0 = strobe_seen;

    start[0] = t0;
    for (int n = 0; n < $size(start) - 1; n++) begin
      int length = (n < middle_from) ? ((n % SLOT_SYMBOLS == 0) ? SHORT_FIRST : SHORT) :
                   (n < c.first_air) ? MIDDLE : c.symlen;
      start[n + 1] = start[n] + length;
    end

    // LENGTHS OF SLOT 19
    // Each APPLY is written in the symbol before the boundary that loads it, at least 64 cycles ahead.
    wait_cycle(start[middle_from - 1] + 4);
    reg_write(REG_CTRL, CTRL_APPLY);
    if (cycle > start[middle_from] - 64)
      fail($sformatf("run %s: APPLY of the middle lengths %0d cycles before its boundary", run_name, start[middle_from] - cycle));
    wait_status(ST_BUSY, 1'b0, 40, "load of the middle lengths");
    reg_write(REG_SYMLEN, c.symlen);
    wait_cycle(start[c.first_air - 1] + 4);
    reg_write(REG_CTRL, CTRL_APPLY);
    if (cycle > start[c.first_air] - 64)
      fail($sformatf("run %s: APPLY of the case lengths %0d cycles before its boundary", run_name, start[c.first_air] - cycle));

    // CASE SYMBOLS
    for (int k = 0; k < c.symbols; k++) case_push(c, t0, k, k, 0, start[c.first_air + k + 1] + case_lead(c));
    wait_drain(longint'(c.symbols + 2) * c.symlen);
    last_published = c.first_air + c.symbols;
    for (int p = 0; p < STREAMS; p++) begin
      if (flush_allow[p] != 0 || flush_start[p] < start[c.first_air + 1] || flush_start[p] > start[c.first_air + 1] + 8)
        fail($sformatf("run %s stream %0d: %0d flush(es) still due, the last %0d cycles after the first valid context",
                       run_name, p, flush_allow[p], flush_start[p] - start[c.first_air + 1]));
      flush_allow[p] = 0;
      for (int k = 0; k < c.symbols; k++) begin
        longint published = start[c.first_air + k + 1];
        if (sym_in_first[p][k] < published + 8 || sym_in_last[p][k] < sym_in_first[p][k] ||
            sym_in_last[p][k] >= start[c.first_air + k + 2])
          fail($sformatf("run %s case %s stream %0d symbol %0d: taken from cycle %0d to %0d of its air symbol",
                         run_name, c.name, p, k, sym_in_first[p][k] - published, sym_in_last[p][k] - published));
      end
    end
    note($sformatf("case %s: slot %0d symbol %0d to slot %0d symbol %0d, flush %0d cycles after the first valid context",
                   c.name, c.first_air / SLOT_SYMBOLS, c.first_air % SLOT_SYMBOLS,
                   (last_published - 1) / SLOT_SYMBOLS % FRAME_SLOTS, (last_published - 1) % SLOT_SYMBOLS,
                   flush_start[0] - start[c.first_air + 1]));
    expect_events(8'h00, 8'h00, "events after the last slot");
    case_summary(c);
  endtask

  // Own stimulus for protocol runs: random samples, one antenna-symbol a symbol.
  function automatic beat_t own_beat(int symbol_number, bit sos, bit last);
    beat_t b;
    b.data = $urandom;
    b.want = b.data;
    b.last = last;
    b.user = {4'(symbol_number), sos};
    b.check = 1'b1;
    b.opens = 1'b0;
    b.closes = 1'b0;
    b.gap = 0;
    b.not_before = 0;
    b.index = -1;
    b.symbol = -1;
    return b;
  endfunction

  task automatic own_symbol(int p, int symbol_number, longint start, int gap_budget = 0);
    beat_t b;
    for (int i = 0; i < SC_PER_ANT; i++) begin
      b = own_beat(symbol_number, i == 0, i == SC_PER_ANT - 1);
      b.opens = i == 0;
      b.closes = i == SC_PER_ANT - 1;
      if (i == 0) b.not_before = start;
      if (gap_budget > 0 && ($urandom % 23) == 0) begin
        b.gap = 1 + int'($urandom % 3);
        gap_budget -= b.gap;
      end
      beat_q[p].push_back(b);
    end
  endtask

  function automatic case_t own_case(int enable, int symlen);
    case_t c;
    c.name = "own";
    c.enable = enable;
    c.band = 40;
    c.antennas = 0;
    c.smooth = 3;
    c.loop_word = 32'h0001_0502;
    c.delay = 32'h0012_3456;
    c.scramble = 77;
    c.symmask = 32'h3FFF;
    c.symlen = symlen;
    c.symbols = 2;
    c.k2 = 0;
    c.beats_per_symbol = SC_PER_ANT;
    c.total = 2 * SC_PER_ANT;
    return c;
  endfunction

  task automatic expect_events(logic [7:0] ctx_miss, logic [7:0] frame_err, string what);
    logic [31:0] v;
    reg_read(REG_STATUS, v);
    if (v[15:8] !== ctx_miss || v[23:16] !== frame_err)
      fail($sformatf("run %s %s: CTX_MISS 0x%02h FRAME_ERR 0x%02h, expected 0x%02h and 0x%02h",
                     run_name, what, v[15:8], v[23:16], ctx_miss, frame_err));
  endtask

  // The cleared bits read 0 in the cycle after the write, and still 0 once the clear has completed in clk.
  task automatic clear_events(logic [31:0] mask, string what);
    int id;
    ahb_push(ahb_op(K_WRITE, REG_STATUS, mask, R_OKAY), id);
    ahb_push(ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1), id);
    ahb_wait(id);
    if ((ahb_rdata[id] & mask) !== 32'h0)
      fail($sformatf("run %s %s: STATUS %08h in the cycle after the clear of %08h", run_name, what, ahb_rdata[id], mask));
    wait_cycles(80);
    reg_expect(REG_STATUS, 32'h0, mask, {what, " once the clear has completed"});
  endtask

  task automatic run_framing();
    case_t  c;
    longint t0;
    longint s0;
    beat_t  b;
    watchdog_ns = 300000.0;

    // Gaps on half the streams leave every output value as the model has it. The other streams wait 8 to
    // 11 cycles before every fifth band RB, so that the first beat of RB b + 1 comes before, with and after
    // the slope that RB b pushes for RB b + 2 in acquisition.
    for (int p = 0; p < STREAMS; p++) rb_gap[p] = p[0] ? 8 + p / 2 : 0;
    run_case("converge", 8'h55, -1, 1'b0, 8'hFF);
    for (int p = 0; p < STREAMS; p++) rb_gap[p] = 0;
    expect_events(8'h00, 8'h00, "events after the case with gaps");

    // Restarts of 24 beats at band start 0 write RBs 0 and 1 until their counts stay at 255
    run_case("restarts", 0, -1, 1'b0, 8'hFF);
    expect_events(8'h00, 8'hFF, "events after the restarts");
    clear_events(32'h00FF_0000, "events of the restarts");

    // One framing fault on each stream. The flush leaves the stores clear, so every output equals its input.
    sections++;
    c = own_case(8'hFF, 7000);
    case_write(c, CTRL_APPLY | CTRL_FLUSH);
    case_start(c, t0);
    s0 = t0 + c.symlen + 16;

    own_symbol(0, 0, s0, 600);
    own_symbol(0, 1, s0 + c.symlen);

    for (int i = 0; i < SC_PER_ANT; i++) begin
      b = own_beat(0, i == 0, i == 1000 || i == SC_PER_ANT - 1);
      if (i == 0) b.not_before = s0;
      beat_q[1].push_back(b);
    end
    own_symbol(1, 1, s0 + c.symlen);

    for (int i = 0; i < 2000; i++) begin
      b = own_beat(0, i == 0, 1'b0);
      if (i == 0) b.not_before = s0;
      beat_q[2].push_back(b);
    end
    own_symbol(2, 0, 0);

    for (int i = 0; i < SC_PER_ANT; i++) begin
      b = own_beat(0, i == 0, 1'b0);
      if (i == 0) b.not_before = s0;
      beat_q[3].push_back(b);
    end
    own_symbol(3, 1, s0 + c.symlen);

    own_symbol(4, 5, s0);
    own_symbol(4, 1, s0 + c.symlen);

    for (int i = 0; i < SC_PER_ANT; i++) begin
      b = own_beat(0, 1'b0, i == SC_PER_ANT - 1);
      if (i == 0) b.not_before = s0;
      beat_q[5].push_back(b);
    end
    own_symbol(5, 1, s0 + c.symlen);

    // symbol 1 on stream 6 arrives before its context is published
    own_symbol(6, 0, s0);
    own_symbol(6, 1, s0 + SC_PER_ANT + 100);

    own_symbol(7, 0, s0);
    own_symbol(7, 1, s0 + c.symlen);

    wait_drain(4 * longint'(c.symlen));
    expect_events(8'h50, 8'h2E, "events of the faults");
    clear_events(32'h002E_5000, "events of the faults");
    expect_events(8'h00, 8'h00, "events after their clear");

    // A flush reaches every partition, also one that misses the context or has no stream, and waits for a
    // symbol in progress.
    sections++;
    begin
      longint load_at;
      longint publish_at;
      longint next = t0 + ((cycle - t0) / c.symlen + 1) * c.symlen;
      wait_cycle(next + 100);
      reg_write(REG_CTRL, CTRL_FLUSH);
      load_at = next + c.symlen;
      publish_at = load_at + c.symlen;
      for (int p = 0; p < STREAMS; p++) flush_allow[p]++;
      begin
        int loaded = int'((load_at - t0) / c.symlen);
        own_symbol(5, (loaded - 1) % 14, publish_at - 1000);
        own_symbol(4, (loaded + 7) % 14, publish_at + 16);
        for (int p = 0; p < 4; p++) own_symbol(p, loaded % 14, publish_at + 16);
      end
      wait_cycle(publish_at + 2 * SC_PER_ANT);
      wait_drain(2 * longint'(c.symlen));
      for (int p = 0; p < STREAMS; p++) begin
        if (flush_allow[p] != 0)
          fail($sformatf("run %s stream %0d: no flush from the context that carried FLUSH", run_name, p));
        else if (p == 5 && flush_start[p] < publish_at + 2276)
          fail($sformatf("run %s stream 5: flush at cycle %0d did not wait for the symbol in progress", run_name, flush_start[p]));
      end
      note($sformatf("flush of stream 0 began %0d cycles after the publishing boundary, stream 5 %0d",
                     flush_start[0] - publish_at, flush_start[5] - publish_at));
      expect_events(8'h10, 8'h00, "events around the flush");
      clear_events(32'h00FF_FF00, "events around the flush");
    end

    // CONTEXT NUMBERING OVER A SLOT
    // Symbol 0 of a slot lasts SYMLEN0 and the others SYMLEN. In the middle of air symbol n the published
    // context is that of air symbol n - 1, so a two-beat probe (SOS, then a misplaced tlast) with that
    // symbol number must not miss, and one with another number must.
    sections++;
    begin
      case_t  slot;
      longint start [16];
      slot = own_case(8'h00, 1100);
      case_write(slot, CTRL_APPLY, 1500);
      pulse_strobe();
      wait_status(ST_BUSY, 1'b0, 40, "load of SYMLEN0 at the strobe");
      wait_cycles(900);
      pulse_strobe();
      t0 = strobe_seen;
      for (int n = 0; n < 16; n++) start[n] = t0 + ((n == 0) ? 0 : 1500 + (n - 1) * 1100) + ((n > 14) ? 400 : 0);
      for (int n = 1; n < 16; n++) begin
        bit wrong = (n == 3 || n == 9);
        int number = wrong ? (n + 5) % 14 : (n - 1) % 14;
        longint mid = start[n] + ((n == 14) ? 750 : 550);
        b = own_beat(number, 1'b1, 1'b0);
        b.not_before = mid;
        beat_q[0].push_back(b);
        beat_q[0].push_back(own_beat(number, 1'b0, 1'b1));
        wait_cycle(mid + 20);
        expect_events(wrong ? 8'h01 : 8'h00, 8'h01, $sformatf("probe with symbol number %0d in air symbol %0d", number, n));
        clear_events(32'h00FF_FF00, "probe events");
      end
    end
  endtask

  // FLUSH AGAINST A START OF SYMBOL
  // The race symbol breaks the rule that a symbol starts at least 8 cycles after its context, on purpose:
  // its SOS is offered for the exact cycle in which the flush carried by its context becomes due. That
  // cycle is measured per stream on an earlier flush at an ordinary boundary, as the last cycle with tready
  // high. SYMLEN is raised to 4,200 so that the flush after the race symbol ends before the next boundary.
  task automatic run_flush_race();
    case_t  c;
    bit     ok;
    longint t0;
    longint t1;
    longint publish;
    longint lead [STREAMS];
    int     race = 2;
    watchdog_ns = 100000.0;
    load_case("converge", c, ok);
    if (!ok) return;
    c.enable = 8'hFF;
    c.symlen = 4200;
    c.symbols = race + 1;
    sections++;

    // configuration at a first strobe, FLUSH pending for the second
    case_write(c, CTRL_APPLY | CTRL_FLUSH);
    for (int p = 0; p < STREAMS; p++) flush_allow[p] += 2;
    pulse_strobe();
    wait_status(ST_BUSY, 1'b0, 40, "load at the first strobe");
    reg_write(REG_CTRL, CTRL_FLUSH);
    wait_cycle(strobe_seen + 900);
    pulse_strobe();
    t0 = strobe_seen;
    wait_status(ST_BUSY, 1'b0, 40, "FLUSH loaded at the second strobe");

    // Symbol 0 is offered 16 cycles after its boundary and waits for the flush that its context carries.
    case_push(c, t0, 0, race - 1, 0);
    publish = t0 + c.symlen;
    wait_cycle(publish + FLUSH_CYCLES + 20);
    for (int p = 0; p < STREAMS; p++) begin
      lead[p] = flush_start[p] - publish;
      if (flush_seen[p] != 2 || lead[p] < 1 || lead[p] > 8)
        fail($sformatf("run %s stream %0d: %0d flushes, the last %0d cycles after the boundary of symbol 0, expected 2 and 1 to 8",
                       run_name, p, flush_seen[p], lead[p]));
    end
    note($sformatf("flush at the boundary of symbol 0: tready low from %0d cycles after it on stream 0", lead[0]));

    // RACE
    // FLUSH written in air symbol 1 loads at the start of air symbol 2, so the context of symbol 2 carries
    // the new number.
    publish = t0 + longint'(race + 1) * c.symlen;
    wait_cycle(publish - 2 * c.symlen + 600);
    reg_write(REG_CTRL, CTRL_FLUSH);
    begin
      int first [STREAMS];
      for (int p = 0; p < STREAMS; p++) begin
        first[p] = beat_q[p].size();
        flush_allow[p]++;
        withdraw_allow[p]++;
      end
      case_push(c, t0, race, race, 0);
      for (int p = 0; p < STREAMS; p++) beat_q[p][first[p]].not_before = publish + lead[p] - 1;
    end
    wait_drain(3 * longint'(c.symlen));
    wait_cycle(publish + c.symlen - 20);
    for (int p = 0; p < STREAMS; p++) begin
      longint sos = sym_in_first[p][race];
      longint tail = sym_in_last[p][race];
      if (sos != publish + lead[p] - 1)
        fail($sformatf("run %s stream %0d: race SOS taken %0d cycles after the boundary, offered for %0d",
                       run_name, p, sos - publish, lead[p] - 1));
      if (withdraw_allow[p] != 0 || withdraw_at[p] != sos + 1)
        fail($sformatf("run %s stream %0d: no one-cycle tready drop right after the race SOS (last at %0d, SOS at %0d)",
                       run_name, p, withdraw_at[p], sos));
      if (tail - sos != c.beats_per_symbol)
        fail($sformatf("run %s stream %0d: race symbol took %0d cycles, expected %0d",
                       run_name, p, tail - sos + 1, c.beats_per_symbol + 1));
      if (flush_allow[p] != 0 || flush_seen[p] != 3 || flush_start[p] <= tail || flush_start[p] > tail + 8)
        fail($sformatf("run %s stream %0d: %0d flushes, the last from %0d cycles after the race symbol's last beat",
                       run_name, p, flush_seen[p], flush_start[p] - tail));
      withdraw_allow[p] = 0;
      flush_allow[p] = 0;
    end
    note($sformatf("race on stream 0: SOS %0d cycles after the boundary, tready low at %0d only, flush from %0d cycles after the last beat",
                   sym_in_first[0][race] - publish, withdraw_at[0] - publish, flush_start[0] - sym_in_last[0][race]));
    expect_events(8'h00, 8'h00, "events of the race");

    // AFTER THE FLUSH
    // A new frame repeats symbols 0 to 2. They match the model only from a cleared store, slopes preloaded
    // with DELAY and every antenna in acquisition.
    sections++;
    pulse_strobe();
    t1 = strobe_seen;
    case_push(c, t1, 0, race, 0);
    wait_drain(longint'(race + 3) * c.symlen);
    for (int p = 0; p < STREAMS; p++)
      if (flush_seen[p] != 3) fail($sformatf("run %s stream %0d: %0d flushes in all, expected 3", run_name, p, flush_seen[p]));
    check_windows(c, t1);
    expect_events(8'h00, 8'h00, "events after the race");
    case_summary(c);
  endtask

  // START OF SYMBOL RIGHT AFTER AN IN-BAND LAST RB
  // The band of gains177 ends on the tlast, and the load for symbol 4 changes SMOOTH and LOOP. With symbols
  // 10 cycles apart, the tracker's update for the last RB of symbol 3 comes in the cycle in which the start
  // beat of symbol 4 is at S0, and it must still take the gains of symbol 3. Spacings of 9 cycles (the
  // shortest that the stream rules allow) and 11 cycles put the start beat either side of that cycle.
  task automatic run_gain_boundary();
    watchdog_ns = $realtime + 120000.0;
    run_spaced("gains177", '{10, 9, 11});
    run_track_en_gap();
  endtask

  // TRACK_EN changes at every boundary, so the last RB of each symbol must take its update with its own
  // symbol's TRACK_EN whatever the spacing. At 9 cycles the next start beat is at S0 one cycle before the
  // tracker reads the track enable of the last RB.
  task automatic run_track_en_gap();
    watchdog_ns = $realtime + 300000.0;
    run_spaced("trackgap177", '{9, 10, 11, 16});
  endtask

  // Each symbol starts exactly the given number of cycles after the last beat of the one before.
  task automatic run_spaced(string name, int spacings [$]);
    case_t c;
    bit    ok;
    load_case(name, c, ok);
    if (!ok) return;
    foreach (spacings[n]) begin
      longint compared = 0;
      longint boundary_gap;
      int     errors_before = errors;
      for (int p = 0; p < STREAMS; p++) compared -= n_compared[p];
      run_case(name, 0, -1, 1'b0, 8'hFF, spacings[n]);
      for (int p = 0; p < STREAMS; p++) begin
        compared += n_compared[p];
        for (int k = 1; k < c.symbols; k++) begin
          longint spacing = sym_in_first[p][k] - sym_in_last[p][k - 1];
          if (sym_in_first[p][k] < 0 || sym_in_last[p][k - 1] < 0 || spacing != spacings[n])
            fail($sformatf("run %s stream %0d: symbol %0d taken %0d cycles after the last beat of symbol %0d, expected %0d",
                           run_name, p, k, spacing, k - 1, spacings[n]));
        end
      end
      boundary_gap = (c.k2 > 0) ? sym_in_first[0][c.k2] - sym_in_last[0][c.k2 - 1] : 0;
      if (compared != longint'(STREAMS) * c.total)
        fail($sformatf("run %s spacing %0d: %0d output beats compared, expected %0d",
                       run_name, spacings[n], compared, longint'(STREAMS) * c.total));
      if (c.k2 > 0)
        note($sformatf("case %s at spacing %0d: symbol %0d started %0d cycles after the last beat of symbol %0d on stream 0, %0d beats compared",
                       name, spacings[n], c.k2, boundary_gap, c.k2 - 1, compared));
      else
        note($sformatf("case %s at spacing %0d: %0d beats compared, %0d mismatches", name, spacings[n], compared,
                       errors - errors_before));
    end
  endtask

  // RESTART RIGHT AFTER A BAND RB
  // Each case cuts an antenna-symbol after the last beat of a band RB, or a few beats into the next RB,
  // with the SOS of a whole new symbol, at band start 0. Where every stream takes the same beats, stream p
  // waits p cycles before every such SOS, so the eight streams put the SOS 1 to 8 cycles after the RB's
  // last beat for a cut with no beats of the next RB. The restart opens the next window on its own beat
  // while that RB's update and write-back are still in flight. In case cutcount the RB after each cut
  // holds a count of 1 while the restart reads a higher one, so B0 must pass that RB's few beats
  // uncancelled. Case cutpower gives each stream its own level of antenna 0's band RB 0 and cuts one beat
  // into band RB 11. Its SOS must come in the very next cycle on every stream, because only then does
  // "held" load RB 0's word one cycle after the cut RB's.
  task automatic run_restart_after_rb();
    string names [5] = '{"cuttrack", "cutacq", "cutwrite", "cutcount", "cutpower"};
    watchdog_ns = 520000.0;
    foreach (names[n]) begin
      bit seen [1:8];
      string line;
      case_t c;
      bit ok;
      load_case(names[n], c, ok);
      foreach (seen[d]) seen[d] = 1'b0;
      for (int p = 0; p < STREAMS; p++) begin
        sos_gap[p] = c.own_streams ? 0 : p;
        restart_d[p].delete();
        restart_rb[p].delete();
        foreach (sym_errors[p][k]) sym_errors[p][k] = 0;
      end
      run_case(names[n], 0, -1, 1'b0, 8'hFF);
      for (int p = 0; p < STREAMS; p++) begin
        line = "";
        foreach (restart_d[p][i]) begin
          line = {line, $sformatf(" RB %0d at %0d", restart_rb[p][i], restart_d[p][i])};
          if (restart_d[p][i] >= 1 && restart_d[p][i] <= 8) seen[restart_d[p][i]] = 1'b1;
          if (c.own_streams && restart_d[p][i] != 2)
            fail($sformatf("run %s case %s stream %0d: restart %0d came %0d cycles after band RB %0d, expected 2",
                           run_name, names[n], p, i, restart_d[p][i], restart_rb[p][i]));
          if (!c.own_streams && (i >= restart_d[0].size() || restart_d[p][i] != restart_d[0][i] + p))
            fail($sformatf("run %s case %s stream %0d: restart %0d came %0d cycles after band RB %0d, %0d more than on stream 0",
                           run_name, names[n], p, i, restart_d[p][i], restart_rb[p][i], p));
        end
        if (restart_d[p].size() == 0)
          fail($sformatf("run %s case %s stream %0d: no restart inside a symbol", run_name, names[n], p));
        line = {line, " cycles, mismatches by symbol"};
        foreach (sym_errors[p][k]) if (k < c.symbols) line = {line, $sformatf(" %0d", sym_errors[p][k])};
        note($sformatf("case %s stream %0d: restarts after%s", names[n], p, line));
      end
      foreach (seen[d])
        if (!seen[d] && !c.own_streams)
          fail($sformatf("run %s case %s: no restart %0d cycles after a band RB", run_name, names[n], d));
      expect_events(8'h00, 8'hFF, $sformatf("events after case %s", names[n]));
      clear_events(32'h00FF_0000, $sformatf("events of case %s", names[n]));
    end
    for (int p = 0; p < STREAMS; p++) sos_gap[p] = 0;
  endtask

  task automatic run_core_reset();
    case_t  c;
    bit     ok;
    longint t0;
    longint at;
    int     id;
    watchdog_ns = 400000.0;
    bus_mode = 2;
    load_case("converge", c, ok);
    if (!ok) return;
    c.enable = 8'hFF;

    // Mid-traffic reset with a trained store
    sections++;
    case_write(c, CTRL_APPLY | CTRL_FLUSH);
    case_start(c, t0);
    case_push(c, t0, 0, c.symbols - 1, 0);
    at = t0 + 4 * longint'(c.symlen) + 16 + 1200;
    wait_cycle(at);
    core_reset_assert();
    passthrough_after = cycle - 4;
    wait_status(ST_CORE_RESET, 1'b1, 20, "CORE_RESET during the core reset");
    reg_write(REG_CTRL, CTRL_APPLY, R_ERROR_WAIT);
    reg_write(REG_CTRL, CTRL_FLUSH, R_ERROR_WAIT);
    reg_write(REG_CTRL, CTRL_APPLY | CTRL_FLUSH, R_ERROR_WAIT);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_000F, "STATUS after refused APPLY and FLUSH");
    core_reset_release();
    reg_expect(REG_ENABLE, c.enable, 32'hFFFF_FFFF, "ENABLE read in the first cycle after rst_n rises");
    wait_cycles(CLEAR_CYCLES + 20);
    for (int p = 0; p < STREAMS; p++) begin
      if (first_after_rise[p] != ready_rise[p])
        fail($sformatf("run %s stream %0d: first beat after the core reset at cycle %0d, tready rose at %0d",
                       run_name, p, first_after_rise[p], ready_rise[p]));
    end
    note($sformatf("core reset: tready back %0d cycles after rst_n rose", clear_after_reset[0]));
    wait_drain(longint'(c.symbols) * c.symlen);
    wait_status(ST_CORE_RESET, 1'b0, 4, "CORE_RESET after the reset");
    expect_events(8'hFF, 8'hFF, "events after the mid-traffic reset");
    clear_events(32'h00FF_FF08, "events after the mid-traffic reset");

    // APPLY pending across a core reset is dropped and never loads
    sections++;
    reg_write(REG_CTRL, CTRL_APPLY | CTRL_FLUSH);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000B, "BUSY with the APPLY pending");
    wait_cycles(100);
    core_reset_assert();
    wait_cycles(12);
    wait_status(ST_APPLY_DROP, 1'b1, 20, "APPLY_DROP after a core reset with APPLY pending");
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0000_0009, "BUSY after the drop");
    core_reset_release();
    wait_cycles(CLEAR_CYCLES + 40);
    pulse_strobe();
    wait_cycles(1200);
    pulse_strobe();
    wait_cycles(FLUSH_CYCLES + 400);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0000_000B, "STATUS after strobes with the APPLY dropped");
    begin
      ahb_req_t r;
      r = ahb_op(K_WRITE, REG_STATUS, 32'h0000_0008, R_OKAY);
      ahb_push(r, id);
      r = ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1);
      ahb_push(r, id);
      ahb_wait(id);
      if (ahb_rdata[id][ST_APPLY_DROP] !== 1'b0) fail($sformatf("run %s: APPLY_DROP reads 1 in the cycle after its clear", run_name));
    end
    reg_expect(REG_STATUS, 32'h0, 32'h0000_000F, "STATUS after the APPLY_DROP clear");

    // The first load after a core reset flushes, so the case starts from a clear store with APPLY alone.
    sections++;
    passthrough_after = NEVER;
    case_write(c, CTRL_APPLY);
    case_start(c, t0);
    case_push(c, t0, 0, c.symbols - 1, 0);
    wait_drain(longint'(c.symbols + 2) * c.symlen);
    case_summary(c);

    // Reset between symbols with cancellation on, then the same samples leave unchanged.
    sections++;
    core_reset_assert();
    passthrough_after = cycle - 4;
    case_push(c, t0, c.symbols - 1, c.symbols - 1, 0, cycle + 20);
    // The published context after a core reset may count eight antennas, so a beat with a misplaced tlast
    // leaves every partition in resync, where the next flush can run.
    for (int p = 0; p < STREAMS; p++) beat_q[p].push_back(own_beat(0, 1'b0, 1'b1));
    wait_cycles(16);
    core_reset_release();
    wait_cycles(CLEAR_CYCLES + 20);
    for (int p = 0; p < STREAMS; p++) begin
      if (first_after_rise[p] != ready_rise[p])
        fail($sformatf("run %s stream %0d: first beat after the core reset at cycle %0d, tready rose at %0d",
                       run_name, p, first_after_rise[p], ready_rise[p]));
    end
    wait_drain(2 * longint'(c.symlen));
    passthrough_after = NEVER;
    expect_events(8'hFF, 8'hFF, "events after the reset between symbols");
    clear_events(32'h00FF_FF08, "events after the reset between symbols");

    // and the case again from an APPLY alone
    sections++;
    case_write(c, CTRL_APPLY);
    case_start(c, t0);
    case_push(c, t0, 0, c.symbols - 1, 0);
    wait_drain(longint'(c.symbols + 2) * c.symlen);
    case_summary(c);

    // FRAMING RIGHT AFTER A CORE RESET
    // Partitions are idle after a reset and no context is published before the first boundary, so an SOS
    // misses its context and a first beat without SOS is a framing fault. Each stream's first beat is
    // offered during the reset and taken in the first cycle of tready. Streams 3, 6 and 7 stay quiet and
    // must raise nothing. Every stream ends idle or in resync.
    sections++;
    core_reset_assert();
    passthrough_after = cycle - 4;
    while (fft_tready !== 8'h00) @(posedge clk);
    beat_q[0].push_back(own_beat(0, 1'b1, 1'b0));
    repeat (20) beat_q[0].push_back(own_beat(0, 1'b0, 1'b0));
    beat_q[0].push_back(own_beat(0, 1'b0, 1'b1));
    beat_q[1].push_back(own_beat(0, 1'b0, 1'b1));
    repeat (6) beat_q[2].push_back(own_beat(0, 1'b0, 1'b0));
    beat_q[2].push_back(own_beat(1, 1'b1, 1'b0));
    repeat (10) beat_q[2].push_back(own_beat(1, 1'b0, 1'b0));
    beat_q[2].push_back(own_beat(1, 1'b0, 1'b1));
    beat_q[4].push_back(own_beat(0, 1'b1, 1'b1));
    beat_q[5].push_back(own_beat(0, 1'b1, 1'b0));
    beat_q[5].push_back(own_beat(2, 1'b1, 1'b0));
    repeat (3) beat_q[5].push_back(own_beat(2, 1'b0, 1'b0));
    beat_q[5].push_back(own_beat(2, 1'b0, 1'b1));
    wait_cycles(12);
    core_reset_release();
    wait_cycles(CLEAR_CYCLES + 20);
    for (int p = 0; p < STREAMS; p++) begin
      bit quiet = (p == 3 || p == 6 || p == 7);
      if (!quiet && first_after_rise[p] != ready_rise[p])
        fail($sformatf("run %s stream %0d: first beat after the core reset at cycle %0d, tready rose at %0d",
                       run_name, p, first_after_rise[p], ready_rise[p]));
    end
    wait_drain(200);
    expect_events(8'h35, 8'h37, "events of the first beats after a core reset");
    clear_events(32'h00FF_FF08, "events of the first beats after a core reset");
    passthrough_after = NEVER;

    // RESET EDGES IN TRAFFIC
    // rst_n falls at several points between two clk edges and stays low 8 to 20 cycles, in the middle of
    // a cancelled symbol on every stream. The TREADY check above holds fft_tready low from the third edge
    // after the fall, and the beats taken on the first two edges may be lost but never appear late.
    begin
      real fall [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
      real rise [5] = '{0.6, 0.2, 0.8, 0.4, 0.5};
      int  low  [5] = '{8, 20, 11, 16, 9};
      foreach (fall[n]) begin
        longint fell;
        sections++;
        case_write(c, CTRL_APPLY);
        case_start(c, t0);
        case_push(c, t0, 0, 0, 0);
        wait_cycle(t0 + c.symlen + 16 + 600 + 97 * n);
        core_reset_assert(fall[n]);
        fell = cycle;
        passthrough_after = cycle - 4;
        wait_cycles(low[n] - 1);
        core_reset_release(rise[n]);
        wait_cycles(CLEAR_CYCLES + 20);
        for (int p = 0; p < STREAMS; p++) begin
          if (first_after_rise[p] != ready_rise[p])
            fail($sformatf("run %s stream %0d: first beat after the core reset at cycle %0d, tready rose at %0d",
                           run_name, p, first_after_rise[p], ready_rise[p]));
        end
        note($sformatf("core reset %0d: rst_n fell %0.1f cycle after edge %0d and rose after %0d edges, tready back %0d cycles later",
                       n, fall[n], fell, low[n], clear_after_reset[0]));
        wait_drain(2 * longint'(c.symlen));
        passthrough_after = NEVER;
        expect_events(8'h00, 8'hFF, $sformatf("events after core reset %0d in traffic", n));
        clear_events(32'h00FF_FF08, $sformatf("events after core reset %0d in traffic", n));
      end
    end
  endtask

  task automatic run_fabric_reset();
    case_t  c;
    bit     ok;
    longint t0;
    int     id;
    ahb_req_t r;
    watchdog_ns = 200000.0;
    bus_mode = 2;
    load_case("converge", c, ok);
    if (!ok) return;
    c.enable = 8'hFF;
    sections++;
    case_write(c, CTRL_APPLY | CTRL_FLUSH);
    case_start(c, t0);
    case_push(c, t0, 0, c.symbols - 1, 0);

    // after one APPLY, with a write in the first cycle after hresetn rises
    wait_cycle(t0 + longint'(c.symlen) + 16 + 1500);
    fabric_reset(8, 1'b1);
    r = ahb_op(K_WRITE, REG_BAND, 32'h5A, R_OKAY, 3'd2, 1'b1);
    ahb_push(r, id);
    ahb_wait(id);
    reg_expect(REG_BAND, 32'h5A, 32'hFFFF_FFFF, "BAND written in the first cycle after hresetn");
    reg_expect(REG_ENABLE, 32'h0, 32'hFFFF_FFFF, "ENABLE after the fabric reset");
    reg_expect(REG_ANTENNAS, 32'h7, 32'hFFFF_FFFF, "ANTENNAS after the fabric reset");
    reg_expect(REG_LOOP, 32'h0001_0502, 32'hFFFF_FFFF, "LOOP after the fabric reset");
    reg_expect(REG_SYMLEN0, 32'd36199, 32'hFFFF_FFFF, "SYMLEN0 after the fabric reset");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_000F, "STATUS after the fabric reset");

    // after a second APPLY that the core has not seen yet: the request drops and nothing loads
    wait_cycle(t0 + 3 * longint'(c.symlen) + 100);
    reg_write(REG_CTRL, CTRL_APPLY);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "BUSY with the second APPLY pending");
    fabric_reset(8);
    r = ahb_op(K_READ, REG_ID, '0, R_OKAY, 3'd2, 1'b1);
    ahb_push(r, id);
    ahb_wait(id);
    if (ahb_rdata[id] !== ID_VALUE) fail($sformatf("run %s: ID read in the first cycle after hresetn gave %08h", run_name, ahb_rdata[id]));
    wait_status(ST_BUSY, 1'b0, 8, "BUSY after the request dropped");

    // A request that the core saw at a boundary loads whole even though hresetn falls just after it.
    // It turns stream 1 off from the symbol whose context starts there, and stream 0 keeps the case's values.
    begin
      int     k = c.symbols - 2;
      longint boundary = t0 + longint'(k) * c.symlen;
      wait_cycle(boundary - 600);
      reg_write(REG_ENABLE, 32'hFD);
      reg_write(REG_BAND, c.band);
      reg_write(REG_ANTENNAS, c.antennas);
      reg_write(REG_SMOOTH, c.smooth);
      reg_write(REG_LOOP, c.loop_word);
      reg_write(REG_DELAY, c.delay);
      reg_write(REG_SCRAMBLE, c.scramble);
      reg_write(REG_SYMMASK, c.symmask);
      reg_write(REG_SYMLEN0, c.symlen);
      reg_write(REG_SYMLEN, c.symlen);
      reg_write(REG_CTRL, CTRL_APPLY);
      if (cycle > boundary - 64) fail($sformatf("run %s: third APPLY too late for its boundary", run_name));
      input_from_symbol[1] = k;
      wait_cycle(boundary + 3);
      fabric_reset(6);
      r = ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1);
      ahb_push(r, id);
      ahb_wait(id);
      note($sformatf("STATUS in the first cycle after hresetn, with the load at the boundary: %08h", ahb_rdata[id]));
      wait_status(ST_BUSY, 1'b0, 8, "BUSY after the acknowledge drops");
    end
    wait_drain(longint'(c.symbols + 1) * c.symlen);
    case_summary(c);
  endtask

  task automatic run_apply();
    int          id;
    ahb_req_t    r;
    logic [11:0] staging [10] = '{REG_ENABLE, REG_BAND, REG_ANTENNAS, REG_SMOOTH, REG_LOOP,
                                  REG_DELAY, REG_SCRAMBLE, REG_SYMMASK, REG_SYMLEN0, REG_SYMLEN};
    logic [31:0] fields [10] = '{32'hFF, 32'hFF, 32'h7, 32'hF, 32'h0001_0F0F,
                                 32'hFF_FFFF, 32'hFFFF, 32'h3FFF, 32'hF_FFFF, 32'hF_FFFF};
    logic [31:0] resets [10] = '{32'h0, 32'h0, 32'h7, 32'h3, 32'h0001_0502,
                                 32'h0, 32'h0, 32'h3, 32'd36199, 32'd35677};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
    watchdog_ns = 100000.0;

    // REGISTER ACCESS
    sections++;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL read");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after power-up");
    for (int i = 0; i < 10; i++) reg_expect(staging[i], resets[i], 32'hFFFF_FFFF, "reset value");
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 10; i++) reg_write(staging[i], patterns[n] ^ (32'h1111_1111 * i));
      for (int i = 0; i < 10; i++)
        reg_expect(staging[i], (patterns[n] ^ (32'h1111_1111 * i)) & fields[i], 32'hFFFF_FFFF, "staging read-back");
    end
    reg_write(REG_BAND, 32'd230);
    reg_expect(REG_BAND, 32'd230, 32'hFFFF_FFFF, "BAND above 177 read back as written");
    foreach (staging[i]) reg_write(staging[i], resets[i]);

    foreach (staging[i]) begin
      logic [11:0] hole = 12'h038 + 12'(4 * i);
      reg_write(hole, 32'hFFFF_FFFF);
      reg_expect(hole, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, "unmapped address 0x00C");
    reg_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped address 0xFFC");
    for (int i = 0; i < 10; i++) reg_expect(staging[i], resets[i], 32'hFFFF_FFFF, "after writes to unmapped addresses");

    // byte and halfword accesses
    ahb_push(ahb_op(K_READ, REG_ID, '0, R_ERROR, 3'd0), id);
    ahb_push(ahb_op(K_WRITE, REG_ENABLE, 32'h55, R_ERROR, 3'd0), id);
    ahb_push(ahb_op(K_WRITE, REG_BAND, 32'h66, R_ERROR, 3'd1), id);
    ahb_push(ahb_op(K_READ, REG_SYMMASK, '0, R_ERROR, 3'd1), id);
    ahb_push(ahb_op(K_WRITE, REG_CTRL, CTRL_APPLY, R_ERROR_ANY, 3'd0), id);
    ahb_wait(id);
    reg_expect(REG_ENABLE, 32'h0, 32'hFFFF_FFFF, "ENABLE after a byte write");
    reg_expect(REG_BAND, 32'h0, 32'hFFFF_FFFF, "BAND after a halfword write");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a byte write of CTRL");

    // cycles that are not transfers
    r = ahb_op(K_IDLE, REG_ENABLE, 32'h33, R_OKAY);
    r.trans = 2'b00;
    ahb_push(r, id);
    r.trans = 2'b01;
    ahb_push(r, id);
    r.trans = 2'b10;
    r.sel = 1'b0;
    ahb_push(r, id);
    ahb_wait(id);
    reg_expect(REG_ENABLE, 32'h0, 32'hFFFF_FFFF, "ENABLE after IDLE, BUSY and unselected cycles");

    // writes of CTRL that ask for nothing, of STATUS read-only bits
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_write(REG_STATUS, 32'h0000_0007);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes that ask for nothing");

    // back to back: write then read, two writes then two reads, CTRL then a read held by its wait state
    ahb_push(ahb_op(K_WRITE, REG_SCRAMBLE, 32'h1234, R_OKAY), id);
    ahb_push(ahb_op(K_READ, REG_SCRAMBLE, '0, R_OKAY, 3'd2, 1'b1), id);
    ahb_wait(id);
    if (ahb_rdata[id] !== 32'h1234) fail($sformatf("run %s: read after write back to back gave %08h", run_name, ahb_rdata[id]));
    ahb_push(ahb_op(K_WRITE, REG_DELAY, 32'h00AB_CDEF, R_OKAY), id);
    ahb_push(ahb_op(K_WRITE, REG_SYMMASK, 32'h0000_2AAA, R_OKAY, 3'd2, 1'b1), id);
    ahb_push(ahb_op(K_READ, REG_DELAY, '0, R_OKAY, 3'd2, 1'b1), id);
    ahb_push(ahb_op(K_READ, REG_SYMMASK, '0, R_OKAY, 3'd2, 1'b1), id);
    ahb_wait(id);
    if (ahb_rdata[id - 1] !== 32'h00AB_CDEF || ahb_rdata[id] !== 32'h0000_2AAA)
      fail($sformatf("run %s: back-to-back reads gave %08h %08h", run_name, ahb_rdata[id - 1], ahb_rdata[id]));
    ahb_push(ahb_op(K_WRITE, REG_CTRL, 32'h0, R_OKAY_WAIT), id);
    ahb_push(ahb_op(K_READ, REG_ID, '0, R_OKAY, 3'd2, 1'b1), id);
    ahb_wait(id);
    if (ahb_rdata[id] !== ID_VALUE) fail($sformatf("run %s: read behind a CTRL write gave %08h", run_name, ahb_rdata[id]));
    reg_write(REG_SCRAMBLE, 32'h0);
    reg_write(REG_DELAY, 32'h0);
    reg_write(REG_SYMMASK, 32'h3FFF);

    // APPLY WHILE BUSY
    // FLUSH loads at the strobe, and the flush follows one applied SYMLEN0 later, which shows the loaded
    // values are the ones held at the FLUSH and not the staging write that came after it.
    sections++;
    reg_write(REG_ANTENNAS, 32'h0);
    reg_write(REG_SYMLEN0, 32'd2000);
    reg_write(REG_SYMLEN, 32'd2000);
    ahb_push(ahb_op(K_WRITE, REG_CTRL, CTRL_FLUSH, R_OKAY_WAIT), id);
    ahb_push(ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1), id);
    ahb_wait(id);
    if (ahb_rdata[id][ST_BUSY] !== 1'b1) fail($sformatf("run %s: BUSY not set in the cycle after FLUSH", run_name));
    reg_write(REG_SYMLEN0, 32'd3000);
    reg_write(REG_SYMLEN, 32'd3000);
    reg_expect(REG_SYMLEN0, 32'd3000, 32'hFFFF_FFFF, "staging write while a load is pending");
    reg_write(REG_CTRL, CTRL_APPLY, R_ERROR_WAIT);
    reg_write(REG_CTRL, CTRL_FLUSH, R_ERROR_WAIT);
    reg_write(REG_CTRL, CTRL_APPLY | CTRL_FLUSH, R_ERROR_WAIT);
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS with the FLUSH pending");
    for (int p = 0; p < STREAMS; p++) flush_allow[p]++;
    pulse_strobe();
    wait_status(ST_BUSY, 1'b0, 40, "BUSY after the load at the strobe");
    wait_cycle(strobe_seen + 2000 + FLUSH_CYCLES + 40);
    for (int p = 0; p < STREAMS; p++) begin
      if (flush_seen[p] != 1 || flush_start[p] - strobe_seen < 2000 || flush_start[p] - strobe_seen > 2008)
        fail($sformatf("run %s stream %0d: %0d flushes, the last %0d cycles after the loading strobe, expected one at about 2000",
                       run_name, p, flush_seen[p], flush_start[p] - strobe_seen));
    end
    note($sformatf("flush began %0d cycles after the loading strobe", flush_start[0] - strobe_seen));

    // APPLY without FLUSH loads without a flush
    reg_write(REG_SYMLEN0, 32'd2000);
    reg_write(REG_SYMLEN, 32'd2000);
    reg_write(REG_CTRL, CTRL_APPLY);
    wait_status(ST_BUSY, 1'b0, 1200, "BUSY after APPLY at the next boundary");
    wait_cycles(2 * 2000 + 100);

    // W1C AGAINST NEW EVENTS
    // Back-to-back SOS beats with symbol number 15 raise both events on stream 0 in every cycle while the
    // clear is in flight, so both bits must be set again once it completes. Stream 1 raises one framing
    // event and stays clear after its W1C.
    sections++;
    begin
      beat_t b;
      b = own_beat(0, 1'b0, 1'b1);
      beat_q[1].push_back(b);
      for (int i = 0; i < 600; i++) begin
        b = own_beat(15, 1'b1, i == 599);
        beat_q[0].push_back(b);
      end
      wait_cycles(200);
      expect_events(8'h01, 8'h03, "events before the clear");
      ahb_push(ahb_op(K_WRITE, REG_STATUS, 32'h0003_0100, R_OKAY), id);
      ahb_push(ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1), id);
      ahb_wait(id);
      if (ahb_rdata[id][23:8] !== 16'h0000)
        fail($sformatf("run %s: W1C bits read %04h in the cycle after the clear", run_name, ahb_rdata[id][23:8]));
      wait_drain(2000);
      wait_cycles(40);
      expect_events(8'h01, 8'h01, "events after a clear met by new events");

      // two clears back to back, the second joins after the first
      ahb_push(ahb_op(K_WRITE, REG_STATUS, 32'h0001_0000, R_OKAY), id);
      ahb_push(ahb_op(K_WRITE, REG_STATUS, 32'h0000_0100, R_OKAY, 3'd2, 1'b1), id);
      ahb_push(ahb_op(K_READ, REG_STATUS, '0, R_OKAY, 3'd2, 1'b1), id);
      ahb_wait(id);
      if (ahb_rdata[id][23:8] !== 16'h0000)
        fail($sformatf("run %s: event bits read %04h right after two clears", run_name, ahb_rdata[id][23:8]));
      wait_cycles(100);
      expect_events(8'h00, 8'h00, "events after two clears");
    end
  endtask

  task automatic run_bus();
    watchdog_ns = 60000.0;
    sections++;
    bus_mode = 3;
    wait_cycles(300);
    bus_mode = 2;
    wait_cycles(600);
    bus_mode = 0;
    wait_cycles(60);
    bus_mode = 4;
    wait_cycles(200);
    bus_mode = 1;
    wait_cycles(300);

    // across a core reset, the shortest one, and a fabric reset
    bus_mode = 3;
    wait_cycles(50);
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    wait_cycles(20);
    bus_mode = 2;
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    fabric_reset(10);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric reset");
    wait_cycles(CLEAR_CYCLES + 100);
    pulse_strobe();

    // test_mode holds the synchronized resets off, so a core reset changes nothing while it is high
    sections++;
    own_symbol(2, 0, cycle + 10);
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(100);
    core_reset_assert();
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0002, "CORE_RESET with test_mode high");
    core_reset_release();
    wait_cycles(40);
    if (fft_tready !== 8'hFF) fail($sformatf("run %s: tready 0x%02h after a core reset held off by test_mode", run_name, fft_tready));
    test_mode = 1'b0;
    wait_drain(SC_PER_ANT + 100);
    bus_mode = 0;
    wait_cycles(20);
    if (n_bus_out != n_bus_in || n_bus_in < 1000)
      fail($sformatf("run %s: %0d bus beats in, %0d out", run_name, n_bus_in, n_bus_out));
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("run %s: watchdog at %0.0f ns", run_name, watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    longint in_total = 0;
    longint cmp_total = 0;
    longint out_total = 0;
    for (int p = 0; p < STREAMS; p++) begin
      in_total += n_in[p];
      out_total += n_checked[p];
      cmp_total += n_compared[p];
      if (fft_tready[p] !== 1'b1 && rst_n && rst_low_run == 0 && cycle - rst_rise > CLEAR_CYCLES + 16)
        fail($sformatf("run %s stream %0d: tready low at the end of the run", run_name, p));
    end
    if (sections == 0) fail($sformatf("run %s: nothing was run", run_name));
    $display("SUMMARY run %s: %0d sections, %0d beats in, %0d out, %0d compared, %0d bus beats, %0d AHB transfers, %0d mismatches, %0d cycles",
             run_name, sections, in_total, out_total, cmp_total, n_bus_out, n_ahb, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", run_name, errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if (!$value$plusargs("report_max=%d", report_max)) report_max = 8;
    power_up();
    case (run_name)
      "workload":     run_workload();
      "long":         run_long();
      "converge":     run_converge();
      "band_edges":   run_band_edges();
      "pullin":       run_pullin();
      "restart_after_rb": run_restart_after_rb();
      "track_en_gap": run_track_en_gap();
      "reconfig":     run_reconfig();
      "framing":      run_framing();
      "flush_race":   run_flush_race();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "apply":        run_apply();
      "bus":          run_bus();
      default:        fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

endmodule
