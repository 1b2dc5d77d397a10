`timescale 1ns/100fs

// verilator lint_off INITIALDLY

module rpe_tb;

  // LIMITS
  localparam int SOURCE_DEPTH    = 32768;
  localparam int OUTPUT_DEPTH    = 131072;
  localparam int OPERATION_DEPTH = 4096;
  localparam int WAIT_LIMIT      = 200000;  // clk cycles for one wait
  localparam int RUN_LIMIT       = 600000;  // clk cycles for a whole run
  localparam int POLL_LIMIT      = 2000;    // STATUS reads for one poll
  localparam int ERROR_LIMIT     = 12;
  localparam int CLEAR_CYCLES    = 256;     // warped-depth clear after a core reset
  // Inputs change a little after the clock edge, as from a real driver,
  // so that gate-level runs with zero-delay clock gates see no race.
  localparam real HOLD_NS         = 0.05;
  localparam int RESET_EDGES     = 5;       // edges sampling rst_n low before outputs must show it
  localparam int READY_LOW_EDGE  = 4;       // first edge after rst_n falls that must not take a word
  localparam int READY_LOW_TEST_EDGE = 2;   // the same in test mode, where rst_n skips its synchronizer
  localparam int QUIET_CYCLES    = 1000;    // watched for stray beats at the end
  localparam real CLK_PERIOD_NS  = 0.8417;
  localparam real GRADE_PERIOD_NS = 0.7692;  // clk of the 1.30 GHz grade
  localparam real HCLK_PERIOD_NS = 2.5004;

  // OPERATION CODES
  localparam logic [7:0] OP_END                = 8'h00;
  localparam logic [7:0] OP_SEND               = 8'h01;
  localparam logic [7:0] OP_WAIT_SOURCE        = 8'h02;
  localparam logic [7:0] OP_WAIT_OUTPUT        = 8'h03;
  localparam logic [7:0] OP_WRITE              = 8'h04;
  localparam logic [7:0] OP_READ               = 8'h05;
  localparam logic [7:0] OP_READ_MASKED        = 8'h06;
  localparam logic [7:0] OP_WRITE_READ         = 8'h07;
  localparam logic [7:0] OP_SNAPSHOT           = 8'h08;
  localparam logic [7:0] OP_SNAPSHOT_REQUEST   = 8'h09;
  localparam logic [7:0] OP_POLL_SNAPSHOT      = 8'h0A;
  localparam logic [7:0] OP_POLL_CONFIG        = 8'h0B;
  localparam logic [7:0] OP_IDLE               = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET_ASSERT  = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET_RELEASE = 8'h0E;
  localparam logic [7:0] OP_FABRIC_RESET       = 8'h0F;
  localparam logic [7:0] OP_MASK               = 8'h10;
  localparam logic [7:0] OP_EXPECT             = 8'h11;
  localparam logic [7:0] OP_OUT_READY          = 8'h12;
  localparam logic [7:0] OP_OUT_STALL          = 8'h13;
  localparam logic [7:0] OP_SOURCE_RATE        = 8'h14;
  localparam logic [7:0] OP_THROUGHPUT         = 8'h15;
  localparam logic [7:0] OP_IDLE_WINDOW        = 8'h16;
  localparam logic [7:0] OP_SEGMENT            = 8'h17;
  localparam logic [7:0] OP_STALL_SOURCE       = 8'h18;
  localparam logic [7:0] OP_REPEAT_SOURCE      = 8'h19;
  localparam logic [7:0] OP_REPEAT_BEATS       = 8'h1A;
  localparam logic [7:0] OP_TEST_PINS          = 8'h1B;
  localparam logic [7:0] OP_LIVE_CHECK         = 8'h1C;
  localparam logic [7:0] OP_STATUS_STREAM      = 8'h1D;
  localparam logic [7:0] OP_LIVE_WINDOW        = 8'h1E;
  localparam logic [7:0] OP_POLL_LIVE          = 8'h1F;
  localparam logic [7:0] OP_LIVE_LEAD          = 8'h20;
  localparam logic [7:0] OP_WRITE_STATUS       = 8'h21;
  localparam logic [7:0] OP_SNAPSHOT_CHECK     = 8'h22;
  localparam logic [7:0] OP_STREAM_ACTION      = 8'h23;
  localparam logic [7:0] OP_SNAPSHOT_LABEL     = 8'h24;
  localparam logic [7:0] OP_CORE_PULSE         = 8'h25;
  localparam logic [7:0] OP_SNAPSHOT_PAIR      = 8'h26;
  localparam logic [7:0] OP_WRITE_FABRIC_RESET = 8'h27;
  localparam logic [7:0] OP_FABRIC_JOIN        = 8'h28;
  localparam logic [7:0] OP_BANK_VALUE         = 8'h29;
  localparam logic [7:0] OP_BANK_STREAM        = 8'h2A;
  localparam logic [7:0] OP_SOURCE_BELOW       = 8'h2B;
  localparam logic [7:0] OP_RESET_PAIR         = 8'h2C;

  // REGISTERS
  localparam logic [11:0] STATUS_ADDRESS   = 12'h004;
  localparam logic [11:0] SNAPSHOT_ADDRESS = 12'h008;
  localparam logic [11:0] SCALE0_ADDRESS   = 12'h020;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // +period_ns within 1% of the 1.30 GHz grade's period selects it, and any
  // other value keeps CLK_PERIOD_NS, which the control then fails.
  function automatic real clock_period();
    real asked;
    if ($value$plusargs("period_ns=%f", asked) && asked >= 0.99 * GRADE_PERIOD_NS
        && asked <= 1.01 * GRADE_PERIOD_NS)
      return GRADE_PERIOD_NS;
    return CLK_PERIOD_NS;
  endfunction

  // The two half periods of the first loop add up to 841.7 ps at 100 fs
  // resolution. checks/idle_power runs a copy with CLK_PERIOD_NS and these
  // two delays rewritten for a grade, so both must keep this form.
  initial begin
    if (clock_period() == CLK_PERIOD_NS)
      forever begin
        #0.4208 clk = 1'b1;
        #0.4209 clk = 1'b0;
      end
    else
      forever begin
        #(GRADE_PERIOD_NS / 2) clk = 1'b1;
        #(GRADE_PERIOD_NS / 2) clk = 1'b0;
      end
  end

  // hclk is stretched by 0.4 ps and offset, so that its phase against clk
  // keeps moving for the length of every run.
  initial begin
    #0.3131;
    forever begin
      #(HCLK_PERIOD_NS / 2) hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2) hclk = 1'b0;
    end
  end

  // DUT
  logic         rst_n         = 1'b0;
  logic         hresetn       = 1'b0;
  logic         src_valid     = 1'b0;
  logic         src_ready;
  logic [47:0]  src_data      = '0;
  logic         out_valid;
  logic         out_ready     = 1'b0;
  logic [127:0] out_data;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

  // single slave, so the bus returns its own ready
  assign ahb_hready = ahb_hreadyout;

  rpe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [47:0]  source_words [SOURCE_DEPTH];
  logic [127:0] expected_beats [OUTPUT_DEPTH];
  logic [63:0]  operations [OPERATION_DEPTH];
  string        test_name = "workload";
  string        case_dir = "tests/cases";  // other TAPS builds read cases generated for them
  string        next_name = "";             // cases run after the first, separated by commas
  int unsigned  seed = 1;

  // A repeated block at the end of a run is stored once. Its words are
  // offered, and its beats expected, once for every copy.
  int repeat_source_start = 0;
  int repeat_source_length = 0;
  int repeat_beat_start = 0;
  int repeat_beat_length = 0;

  function automatic logic [47:0] source_at(input int index);
    if (repeat_source_length > 0 && index >= repeat_source_start)
      return source_words[repeat_source_start + (index - repeat_source_start) % repeat_source_length];
    return source_words[index];
  endfunction

  function automatic logic [127:0] expected_at(input int index);
    if (repeat_beat_length > 0 && index >= repeat_beat_start)
      return expected_beats[repeat_beat_start + (index - repeat_beat_start) % repeat_beat_length];
    return expected_beats[index];
  endfunction

  // RESULTS
  int errors = 0;
  longint cycle = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
    // The run ends with this time step, so the caller must not go on to
    // read operations past the end of the case.
    wait (1'b0);
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
    if (cycle > longint'(RUN_LIMIT)) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // SOURCE DRIVER
  int source_limit = 0;
  int source_taken = 0;
  int source_percent = 100;
  int unsigned source_random = 32'h1234_5678;
  realtime last_take_ns = 0.0;
  int source_waits = 0;

  always @(posedge clk) begin : source_driver
    int next;
    logic offer;

    next = source_taken;
    if (src_valid && src_ready !== 1'b1)
      source_waits++;
    if (src_valid && src_ready === 1'b1) begin
      next = source_taken + 1;
      source_taken <= next;
      last_take_ns <= $realtime;
    end

    source_random ^= source_random << 13;
    source_random ^= source_random >> 17;
    source_random ^= source_random << 5;
    offer = (source_random % 100) < source_percent;

    // an offered word is held until it is taken
    if (!(src_valid && src_ready !== 1'b1)) begin
      if (next < source_limit && offer) begin
        src_valid <= #HOLD_NS 1'b1;
        src_data  <= #HOLD_NS source_at(next);
      end else begin
        src_valid <= #HOLD_NS 1'b0;
      end
    end
  end

  // OUTPUT MONITOR
  int beat_index = 0;
  int segment_start = 0;
  int segment_end = 0;
  int beats_taken = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  realtime first_beat_ns = 0.0;
  realtime last_beat_ns = 0.0;
  int out_percent = 100;
  int out_waits = 0;
  int stall_cycles = 0;
  logic stall_hold = 1'b0;
  int unsigned out_random = 32'h9E37_79B9;
  logic held_valid = 1'b0;
  logic [127:0] held_data = '0;
  int reset_low_edges = 0;
  int release_edges = 0;
  int fall_edges = 0;                 // edges since rst_n was first sampled low, from 1
  logic fall_test_mode = 1'b0;
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  function automatic string lane_text(input logic [30:0] lane);
    return $sformatf("hole %b rgb %0d/%0d/%0d", lane[30], lane[9:0], lane[19:10], lane[29:20]);
  endfunction

  task automatic report_mismatch(input logic [127:0] expected, input logic [127:0] actual);
    int offset;
    offset = beat_index - segment_start;
    fail($sformatf("beat %0d (tile %0d, position %0d, view group %0d): expected %h, got %h",
                   offset, offset / 2048, (offset % 2048) / 2, offset % 2, expected, actual));
    if (expected[127:124] !== actual[127:124])
      $display("  marks: expected %b, got %b", expected[127:124], actual[127:124]);
    for (int lane = 0; lane < 4; lane++)
      if (expected[31 * lane +: 31] !== actual[31 * lane +: 31])
        $display("  view %0d: expected %s, got %s", 2 * lane + offset % 2,
                 lane_text(expected[31 * lane +: 31]), lane_text(actual[31 * lane +: 31]));
  endtask

  always @(posedge clk) begin : output_monitor
    logic ready_next;

    cycle++;

    // Core reset as seen at the pins. The core enters reset on the second
    // edge sampling rst_n low and out_valid may take two more cycles, so
    // the fifth edge is the first that must see the outputs low.
    if (rst_n !== 1'b1) begin
      if (reset_low_edges == 0) begin
        fall_edges = 0;
        fall_test_mode = test_mode === 1'b1;
      end
      reset_low_edges++;
      release_edges = 0;
      if (reset_low_edges >= 2)
        reset_seen = 1'b1;
    end else begin
      reset_low_edges = 0;
      if (reset_seen)
        release_edges++;
    end
    fall_edges++;
    if (reset_low_edges >= RESET_EDGES)
      checking = 1'b1;

    if (checking) begin
      if ($isunknown(src_ready) || $isunknown(out_valid))
        fail($sformatf("src_ready %b, out_valid %b unknown", src_ready, out_valid));

      // outputs while the core is in reset and clearing
      if (reset_low_edges >= RESET_EDGES && out_valid !== 1'b0)
        fail("out_valid high during core reset");
      // A word may be taken in the first cycles after rst_n falls, and from
      // the edge at which the top's registers reset none may be until the
      // bank clear ends, however short the pulse on rst_n.
      if (fall_edges >= (fall_test_mode ? READY_LOW_TEST_EDGE : READY_LOW_EDGE)
          && (reset_low_edges > 0 || release_edges <= CLEAR_CYCLES) && src_ready !== 1'b0)
        fail($sformatf("src_ready high at clk edge %0d after rst_n fell, %0d after it rose",
                       fall_edges, reset_low_edges > 0 ? 0 : release_edges));

      // a stalled beat is held unchanged
      if (held_valid && reset_low_edges == 0 && (out_valid !== 1'b1 || out_data !== held_data))
        fail("out_valid or out_data changed while out_ready was low");

      if (out_valid === 1'b1 && out_ready) begin
        if (beat_index >= segment_end)
          fail($sformatf("unexpected beat %h after the last expected one", out_data));
        else if (out_data !== expected_at(beat_index))
          report_mismatch(expected_at(beat_index), out_data);
        beat_index++;
        beats_taken++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
          first_beat_ns = $realtime;
        end
        last_beat_cycle = cycle;
        last_beat_ns = $realtime;
      end
      if (out_valid === 1'b1 && !out_ready)
        out_waits++;
      held_valid = out_valid === 1'b1 && !out_ready && reset_low_edges == 0;
      held_data = out_data;
    end

    out_random ^= out_random << 13;
    out_random ^= out_random >> 17;
    out_random ^= out_random << 5;
    if (stall_hold) begin
      ready_next = 1'b0;
    end else if (stall_cycles > 0) begin
      stall_cycles--;
      ready_next = 1'b0;
    end else begin
      ready_next = (out_random % 100) < out_percent;
    end
    out_ready <= #HOLD_NS ready_next;
  end

  // AHB-LITE MASTER
  logic ahb_aligned = 1'b0;
  int fabric_low_edges = 0;
  logic fabric_checking = 1'b0;

  always @(posedge hclk) begin : ahb_monitor
    if (hresetn !== 1'b1) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 2)
        fabric_checking = 1'b1;
    end else begin
      fabric_low_edges = 0;
    end
    if (fabric_checking) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("AHB hreadyout %b hresp %b, expected a zero-wait OKAY", ahb_hreadyout, ahb_hresp));
      if (fabric_low_edges >= 2 && ahb_hrdata !== 32'h0)
        fail($sformatf("AHB hrdata %h during fabric reset", ahb_hrdata));
    end
  end

  task automatic ahb_align();
    if (!ahb_aligned)
      @(posedge hclk);
    ahb_aligned = 1'b1;
  endtask

  task automatic ahb_address(input logic [11:0] address, input logic write);
    ahb_hsel   <= #HOLD_NS 1'b1;
    ahb_htrans <= #HOLD_NS 2'b10;
    ahb_haddr  <= #HOLD_NS address;
    ahb_hwrite <= #HOLD_NS write;
    ahb_hsize  <= #HOLD_NS 3'b010;
  endtask

  task automatic ahb_idle();
    ahb_hsel   <= #HOLD_NS 1'b0;
    ahb_htrans <= #HOLD_NS 2'b00;
    ahb_hwrite <= #HOLD_NS 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_align();
    ahb_address(address, 1'b1);
    @(posedge hclk);
    ahb_idle();
    ahb_hwdata <= #HOLD_NS data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_align();
    ahb_address(address, 1'b0);
    @(posedge hclk);
    ahb_idle();
    @(posedge hclk);
    data = ahb_hrdata;
  endtask

  // the read's address phase overlaps the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [31:0] read_data);
    ahb_align();
    ahb_address(address, 1'b1);
    @(posedge hclk);
    ahb_address(read_address, 1'b0);
    ahb_hwdata <= #HOLD_NS data;
    @(posedge hclk);
    ahb_idle();
    @(posedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_poll(input int status_bit, input string what, input logic level = 1'b0);
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[status_bit] === level)
        return;
    end
    fail($sformatf("%s still pending after %0d STATUS reads", what, POLL_LIMIT));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] actual,
                            input logic [31:0] expected, input logic [31:0] mask);
    if ((actual & mask) !== (expected & mask))
      fail($sformatf("read of %h: expected %h (mask %h), got %h", address, expected, mask, actual));
  endtask

  task automatic fabric_reset(input int cycles);
    ahb_align();
    hold_fabric_reset(cycles);
  endtask

  // called at an hclk edge, hresetn is sampled low from the next one
  task automatic hold_fabric_reset(input int cycles);
    hresetn <= #HOLD_NS 1'b0;
    ahb_idle();
    @(posedge hclk);

    // transfers offered during the reset must not be taken
    for (int i = 0; i < cycles; i++) begin
      ahb_address(SCALE0_ADDRESS, 1'b1);
      ahb_hwdata <= #HOLD_NS 32'h0000_5A5A;
      @(posedge hclk);
    end

    // released on an edge, the caller's next transfer goes out in the first cycle
    hresetn <= #HOLD_NS 1'b1;
    ahb_idle();
  endtask

  // STATUS STREAM
  // One read of STATUS in every hclk cycle, until the control loop stops it.
  // The schedule makes no other bus access meanwhile.
  logic status_streaming = 1'b0;
  logic stream_running = 1'b0;

  task automatic status_stream();
    @(posedge hclk);
    while (status_streaming) begin
      if (stream_action_due) begin
        stream_action();
        stream_action_due = 1'b0;
      end else begin
        ahb_address(STATUS_ADDRESS, 1'b0);
        @(posedge hclk);
      end
    end
    ahb_idle();
    @(posedge hclk);
    stream_running = 1'b0;
  endtask

  // STREAM ACTIONS
  // The control loop hands the stream a write to SNAPSHOT, a fabric reset or
  // both, which it makes between its reads in an exact order of hclk cycles.
  // STATUS is read in the data phase of the write. rst_n can fall in that
  // data phase, so that the request sent at its end finds the core in reset.
  // The write can also wait for the first read that shows CORE_LIVE at 1,
  // and then follow a request that was lost in a core reset and is being
  // sent again.
  localparam int ACTION_AFTER_LIVE   = 20;
  localparam int ACTION_WRITE        = 19;
  localparam int ACTION_CORE_RESET   = 18;
  localparam int ACTION_PENDING      = 17;   // a snapshot stays pending after the fabric reset
  localparam int ACTION_FABRIC_RESET = 16;

  logic        stream_action_due = 1'b0;
  logic [23:0] stream_argument;
  logic [31:0] stream_data;

  task automatic stream_action();
    if (stream_argument[ACTION_AFTER_LIVE]) begin
      for (int i = 0; ahb_hrdata[3] !== 1'b1; i++) begin
        if (i == POLL_LIMIT) begin
          fail($sformatf("CORE_LIVE not read as 1 in %0d STATUS reads", POLL_LIMIT));
          break;
        end
        ahb_address(STATUS_ADDRESS, 1'b0);
        @(posedge hclk);
      end
    end
    if (stream_argument[ACTION_WRITE]) begin
      ahb_address(SNAPSHOT_ADDRESS, 1'b1);
      @(posedge hclk);
      ahb_address(STATUS_ADDRESS, 1'b0);
      ahb_hwdata <= #HOLD_NS stream_data;
      if (stream_argument[ACTION_CORE_RESET]) begin
        @(posedge clk);
        #0.29;
        rst_n = 1'b0;
      end
      @(posedge hclk);
    end
    if (stream_argument[ACTION_FABRIC_RESET]) begin
      // reads between the write and the first edge that samples hresetn low
      repeat (stream_argument[7:0]) begin
        ahb_address(STATUS_ADDRESS, 1'b0);
        @(posedge hclk);
      end
      hresetn <= #HOLD_NS 1'b0;
      ahb_idle();
      repeat (stream_argument[15:8]) @(posedge hclk);
      hresetn <= #HOLD_NS 1'b1;
    end
  endtask

  // SNAPSHOT WRITES THAT MEET
  // Two writes to SNAPSHOT whose data phases end gap hclk edges apart. At a
  // gap of 1 the second write's data phase is the cycle in which the first
  // request goes out, and at 2 the request is still in flight, because the
  // two-flop synchronizers on both sides keep its acknowledge from the
  // fabric side for longer.
  task automatic snapshot_pair(input logic [31:0] first, input logic [31:0] second, input int gap);
    ahb_align();
    ahb_address(SNAPSHOT_ADDRESS, 1'b1);
    @(posedge hclk);
    for (int step = 0; step <= gap; step++) begin
      if (step == gap - 1)
        ahb_address(SNAPSHOT_ADDRESS, 1'b1);
      else
        ahb_idle();
      if (step == 0)
        ahb_hwdata <= #HOLD_NS first;
      if (step == gap)
        ahb_hwdata <= #HOLD_NS second;
      @(posedge hclk);
    end
  endtask

  // SHORT CORE RESET
  // rst_n is low across exactly one clk edge (edge 1). The next source word
  // is offered from just after the fall, so that edge 2 can take it, and
  // the words behind it from just after edge 2, so that edge 4, at which the
  // top's registers reset, is the first to find one offered with the input
  // buffer not full. A narrow pulse falls late in the cycle before edge 1
  // and rises just after it.
  task automatic core_pulse(input logic narrow, input int limit);
    @(posedge clk);
    if (src_ready !== 1'b1)
      fail("src_ready low ahead of the core reset pulse, so the pulse shows nothing");
    if (narrow)
      #0.70;
    else
      #0.29;
    rst_n = 1'b0;
    source_limit++;
    @(posedge clk);
    if (narrow)
      #0.10;
    else
      #0.29;
    rst_n = 1'b1;
    @(posedge clk);
    #0.3;
    source_limit = limit;
  endtask

  // FABRIC RESET AFTER A WRITE
  // hresetn is sampled low from the delay-th hclk edge after the end of the
  // write's data phase. The reset runs on its own, so that the schedule can
  // offer source words inside it, and the bus is left alone until the join.
  logic        fabric_running = 1'b0;
  logic [11:0] fabric_address;
  logic [31:0] fabric_data;
  int          fabric_delay;
  int          fabric_cycles;

  task automatic write_fabric_reset();
    logic [11:0] address;
    logic [31:0] data;
    int delay;
    int cycles;
    int taken;
    address = fabric_address;
    data = fabric_data;
    delay = fabric_delay;
    cycles = fabric_cycles;
    ahb_write(address, data);
    $display("fabric reset: write of %h to %h ends at %0.3f ns, hresetn sampled low from %0d hclk edges later",
             data, address, $realtime, delay);
    repeat (delay - 1) @(posedge hclk);
    taken = source_taken;
    hold_fabric_reset(cycles);
    if (source_taken == taken)
      fail("no source word taken inside the fabric reset, so no frame started in it");
    fabric_running = 1'b0;
  endtask

  // SNAPSHOT BANK READS ACROSS A CORE RESET
  // With the checks on, every read of STATUS or a counter register is judged
  // against the copy that the bank held before the reset. A read whose
  // address phase ends before rst_n falls returns the copy, a later one the
  // copy or 0, exactly, and every read after a STATUS read that shows
  // CORE_LIVE at 0 returns 0, until the checks are turned off ahead of the
  // next snapshot. Bit 2 of STATUS is judged in the same way.
  logic [31:0] bank_old [64];          // word 0 STATUS, then HOLES and FILLS
  logic        bank_checking = 1'b0;
  logic        bank_streaming = 1'b0;
  logic        bank_running = 1'b0;
  logic        bank_reset_seen = 1'b0; // rst_n fell since the checks began
  logic        bank_hidden = 1'b0;     // CORE_LIVE has read 0 since then
  logic        bank_live_back = 1'b0;  // and 1 again after that
  logic        bank_due = 1'b0;
  logic        bank_due_reset = 1'b0;
  logic [11:0] bank_due_address;
  int          bank_reads [3];         // before the reset, until CORE_LIVE read 0, after it
  int          bank_old_reads = 0;     // reads between the reset and CORE_LIVE at 0 that kept the copy

  function automatic int bank_slot(input logic [11:0] address);
    if (address[11:2] == STATUS_ADDRESS[11:2])
      return 0;
    if (address[11:8] == 4'h1 && address[7:2] < 6'd16)
      return 1 + int'(address[7:2]);
    return -1;
  endfunction

  always @(negedge rst_n)
    if (bank_checking)
      bank_reset_seen = 1'b1;

  always @(posedge hclk) begin : bank_monitor
    logic [31:0] seen;
    logic [31:0] old_value;
    int phase;

    // data phase of a read
    if (bank_due && bank_checking) begin
      seen = ahb_hrdata;
      old_value = bank_old[bank_slot(bank_due_address)];
      if (bank_slot(bank_due_address) == 0) begin
        seen = {29'd0, ahb_hrdata[2], 2'd0};
        old_value = {29'd0, old_value[2], 2'd0};
      end
      phase = bank_hidden ? 2 : bank_due_reset ? 1 : 0;
      bank_reads[phase]++;
      if ($isunknown(seen)
          || (phase == 0 && seen !== old_value)
          || (phase == 1 && seen !== old_value && seen !== 32'h0)
          || (phase == 2 && seen !== 32'h0))
        fail($sformatf("read of %h returned %h, expected %s (copy %h), %s", bank_due_address, ahb_hrdata,
                       phase == 0 ? "the copy" : phase == 1 ? "the copy or 0" : "0", old_value,
                       phase == 0 ? "before the core reset" : phase == 1 ? "before CORE_LIVE read 0"
                                                                        : "after CORE_LIVE read 0"));
      if (phase == 1 && seen === old_value && old_value !== 32'h0)
        bank_old_reads++;
      if (bank_slot(bank_due_address) == 0 && bank_reset_seen) begin
        if (ahb_hrdata[3] === 1'b0)
          bank_hidden = 1'b1;
        else if (ahb_hrdata[3] === 1'b1 && bank_hidden)
          bank_live_back = 1'b1;
      end
    end

    // address phase ending at this edge
    bank_due = hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1
               && ahb_hwrite === 1'b0 && bank_slot(ahb_haddr) >= 0;
    bank_due_address = ahb_haddr;
    bank_due_reset = bank_reset_seen;
  end

  // STATUS and the counter registers in turn, one read in every hclk cycle,
  // with STATUS every other read
  task automatic bank_stream();
    int step;
    step = 0;
    @(posedge hclk);
    while (bank_streaming) begin
      if (step % 2 == 0)
        ahb_address(STATUS_ADDRESS, 1'b0);
      else
        ahb_address(12'h100 + 12'(4 * ((step / 2) % 16)), 1'b0);
      step++;
      @(posedge hclk);
    end
    ahb_idle();
    @(posedge hclk);
    bank_running = 1'b0;
  endtask

  task automatic bank_checks(input logic on);
    if (on) begin
      bank_reset_seen = 1'b0;
      bank_hidden = 1'b0;
      bank_live_back = 1'b0;
      bank_reads = '{0, 0, 0};
      bank_old_reads = 0;
      bank_checking = 1'b1;
      return;
    end
    bank_checking = 1'b0;
    if (!bank_reset_seen || !bank_hidden || !bank_live_back)
      fail($sformatf("bank reads ended with rst_n fallen %b, CORE_LIVE read 0 %b and 1 again %b",
                     bank_reset_seen, bank_hidden, bank_live_back));
    if (bank_reads[0] == 0 || bank_reads[2] == 0)
      fail("no bank read before the core reset or after CORE_LIVE read 0");
    $display("bank reads: %0d before the core reset, %0d until CORE_LIVE read 0 (%0d of them the copy), %0d after",
             bank_reads[0], bank_reads[1], bank_old_reads, bank_reads[2]);
  endtask

  // CORE LIVE FLAG
  // The bench places the flag's edges by counting clk edges from its own
  // rst_n edges, with the counts of test mode when test_mode is high at the
  // rst_n edge. The counts hold only with scan_en low and test_mode steady
  // until the flag's edge, so no case with the checks on does otherwise.
  localparam int LIVE_FALL_EDGE      = 4;    // clk edges after rst_n falls
  localparam int LIVE_RISE_EDGE      = 35;   // clk edges after rst_n rises
  localparam int LIVE_TEST_FALL_EDGE = 2;
  localparam int LIVE_TEST_RISE_EDGE = 33;
  localparam int LIVE_NEW_EDGE       = 3;    // hclk edges after the flag's edge
  localparam int LIVE_TRACKED_EDGES  = 8;

  function automatic int live_edge_count(input logic rising, input logic in_test_mode);
    if (in_test_mode)
      return rising ? LIVE_TEST_RISE_EDGE : LIVE_TEST_FALL_EDGE;
    return rising ? LIVE_RISE_EDGE : LIVE_FALL_EDGE;
  endfunction

  logic    live_checking = 1'b0;
  logic    live_flag = 1'bx;
  logic    live_before = 1'bx;
  int      live_changes = 0;
  realtime live_change_ns = 0.0;
  realtime live_edge_ns = 0.0;        // first hclk edge after the flag's edge
  int      live_edges = 0;            // hclk edges since the flag's edge
  logic [LIVE_TRACKED_EDGES:1] live_probed = '0;
  int      live_first_new = 0;
  realtime live_first_new_ns = 0.0;
  int      reset_changes = 0;
  realtime reset_change_ns = 0.0;
  int      reset_clk_edges = 0;       // clk edges since rst_n changed
  int      reset_hclk_edges = 0;
  logic    reset_test_mode = 1'b0;    // test_mode at the last rst_n edge
  logic [2:1] reset_reads = 'x;       // bit 3 read at the first two hclk edges after rst_n changed

  int      fall_clk_edges = 0;        // clk edges since rst_n last fell
  logic    fall_in_test_mode = 1'b0;

  always @(rst_n) begin : reset_edges
    reset_changes++;
    reset_change_ns = $realtime;
    reset_clk_edges = 0;
    reset_hclk_edges = 0;
    reset_test_mode = test_mode === 1'b1;
    reset_reads = 'x;
    if (rst_n === 1'b0) begin
      fall_clk_edges = 0;
      fall_in_test_mode = reset_test_mode;
    end
  end

  // The power-up reset counts from time 0.
  // A pulse on rst_n that is over before the flag's fall still makes it fall
  // at that edge, counted from the fall.
  always @(posedge clk) begin : live_timeline
    logic pulse_fall;
    reset_clk_edges++;
    fall_clk_edges++;
    pulse_fall = rst_n === 1'b1 && reset_clk_edges < fall_clk_edges
                 && fall_clk_edges == live_edge_count(1'b0, fall_in_test_mode);
    if ((rst_n === 1'b0 && reset_clk_edges == live_edge_count(1'b0, reset_test_mode)) || pulse_fall
        || (rst_n === 1'b1 && reset_clk_edges == live_edge_count(1'b1, reset_test_mode))) begin
      live_before = live_flag;
      live_flag = rst_n && !pulse_fall;
      live_changes++;
      live_change_ns = $realtime;
      live_edges = 0;
      live_probed = '0;
      live_first_new = 0;
    end
  end

  // Reads ending at the first or second hclk edge after the flag's edge show
  // the old value, and from the third on the new one.
  function automatic logic live_allowed(input logic seen, input logic old_value, input logic new_value,
                                        input int edges);
    if ($isunknown(seen))
      return 1'b0;
    if (edges < LIVE_NEW_EDGE)
      return $isunknown(old_value) || seen === old_value;
    return $isunknown(new_value) || seen === new_value;
  endfunction

  logic    status_due = 1'b0;
  logic    status_before;
  logic    status_after;
  int      status_edges;
  int      status_change;
  realtime status_change_ns;
  int      status_reset_edges;
  int      status_reset_change;
  realtime status_end_ns;

  // An hclk edge at the very time of a clk or rst_n edge comes before it,
  // whichever process runs first.
  always @(posedge hclk) begin : live_monitor
    logic seen;

    if ($realtime > live_change_ns) begin
      live_edges++;
      if (live_edges == 1)
        live_edge_ns = $realtime;
      if (live_edges == TRANSFER_START_EDGE && live_flag === 1'b1 && live_before === 1'b0) begin
        start_edge_seen = 1'b1;
        start_edge_low = hresetn !== 1'b1;
      end
    end
    if ($realtime > reset_change_ns)
      reset_hclk_edges++;

    // data phase of a STATUS read
    if (status_due) begin
      seen = ahb_hrdata[3];
      if (live_checking) begin
        if (ahb_hrdata[31:4] !== 28'h0)
          fail($sformatf("STATUS read %h, bits 31:4 not zero", ahb_hrdata));
        if (!live_allowed(seen, status_before, status_after, status_edges))
          fail($sformatf("CORE_LIVE %b in a STATUS read ending at %0.3f ns, hclk edge %0d after the live flag went from %b to %b at %0.3f ns",
                         seen, status_end_ns, status_edges, status_before, status_after, status_change_ns));
      end
      if (status_change == live_changes && status_edges >= 1 && status_edges <= LIVE_TRACKED_EDGES) begin
        live_probed[status_edges] = 1'b1;
        if (live_first_new == 0 && status_after !== status_before && seen === status_after) begin
          live_first_new = status_edges;
          live_first_new_ns = status_end_ns;
        end
      end
      if (status_reset_change == reset_changes && status_reset_edges >= 1 && status_reset_edges <= 2)
        reset_reads[status_reset_edges] = seen;
    end

    // address phase ending at this edge
    status_due = hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1
                 && ahb_hwrite === 1'b0 && ahb_haddr[11:2] === STATUS_ADDRESS[11:2];
    status_before = live_before;
    status_after = live_flag;
    status_edges = live_edges;
    status_change = live_changes;
    status_change_ns = live_change_ns;
    status_reset_edges = reset_hclk_edges;
    status_reset_change = reset_changes;
    status_end_ns = $realtime;
  end

  // The last change of the flag must have been seen by reads ending at
  // every hclk edge up to the third, and rst_n's own edge by reads ending
  // at the first two hclk edges after it.
  task automatic live_window(input logic rising);
    string change;
    change = rising ? "rise" : "fall";
    if (live_flag !== rising || live_before !== !rising) begin
      fail($sformatf("no %s of the live flag before the window check", change));
      return;
    end
    if (live_probed[LIVE_NEW_EDGE:1] !== '1)
      fail($sformatf("STATUS not read at every hclk edge from 1 to %0d after the flag's %s (edges %b)",
                     LIVE_NEW_EDGE, change, live_probed));
    else if (live_first_new == 0)
      fail($sformatf("CORE_LIVE did not show the %s by hclk edge %0d after the flag", change, LIVE_TRACKED_EDGES));
    else if (live_first_new != LIVE_NEW_EDGE)
      fail($sformatf("CORE_LIVE showed the %s first at hclk edge %0d after the flag, not at %0d",
                     change, live_first_new, LIVE_NEW_EDGE));
    if (reset_reads !== {2{!rising}})
      fail($sformatf("CORE_LIVE read %b at the first two hclk edges after rst_n changed, expected %b",
                     reset_reads, {2{!rising}}));
    $display("CORE_LIVE %s: rst_n at %0.3f ns, flag at %0.3f ns, hclk edge 1 %0.3f ns after it, first new value at hclk edge %0d (%0.3f ns)",
             change, reset_change_ns, live_change_ns, live_edge_ns - live_change_ns, live_first_new,
             live_first_new_ns);
  endtask

  // SNAPSHOT HANDSHAKE
  // With the checks on, STATUS bit 1 is judged at every read from the bus
  // alone. It reads 0 with no snapshot pending and 1 from a write to
  // SNAPSHOT until its first read at 0, which must show CORE_LIVE at 1. A
  // snapshot pending at the first read of CORE_LIVE at 1 after one at 0
  // reads 0 by the read ending at the eighth hclk edge after that one, also
  // when it is written again without the error clear. A fabric reset leaves
  // a snapshot pending only where the schedule says so.
  localparam int SNAPSHOT_BOUND_EDGES = 8;

  logic   snapshot_checking = 1'b0;
  logic   snapshot_expected = 1'b0;     // bit 1 reads 1 until it falls
  logic   snapshot_after_fabric = 1'b0;
  longint snapshot_bound = -1;          // hclk edge of the last read that may still show 1
  logic   live_read_low = 1'b0;         // CORE_LIVE read 0 since it last read 1
  logic   snapshot_write_due = 1'b0;
  logic   snapshot_read_due = 1'b0;
  longint snapshot_read_edge = 0;
  realtime snapshot_read_ns = 0.0;
  longint hclk_edges = 0;
  int     snapshot_reads = 0;
  int     snapshot_falls = 0;
  int     snapshot_bounded = 0;

  function automatic void snapshot_fail(input string message);
    if (snapshot_checking)
      fail($sformatf("%s, STATUS read ending at hclk edge %0d (%0.3f ns)", message, snapshot_read_edge,
                     snapshot_read_ns));
  endfunction

  // The state follows every write and read, and only the judgement waits
  // for the checks, so that a case can turn them on after another case.
  always @(posedge hclk) begin : snapshot_monitor
    logic pending;
    logic live;

    hclk_edges++;

    // data phase of a STATUS read
    if (snapshot_read_due) begin
      pending = ahb_hrdata[1];
      live = ahb_hrdata[3];
      if (snapshot_checking)
        snapshot_reads++;
      if ($isunknown(pending) || $isunknown(live)) begin
        snapshot_fail($sformatf("STATUS %h unknown", ahb_hrdata));
      end else if (!snapshot_expected && pending) begin
        // followed as pending from here, so that one error stands for the episode
        snapshot_fail("STATUS bit 1 reads 1 with no snapshot pending");
        snapshot_expected = 1'b1;
      end else if (snapshot_expected && !pending) begin
        if (!live)
          snapshot_fail("STATUS bit 1 fell with CORE_LIVE at 0");
        if (snapshot_bound >= 0) begin
          if (snapshot_read_edge > snapshot_bound)
            snapshot_fail($sformatf("no STATUS read at hclk edge %0d to show the snapshot done", snapshot_bound));
          else if (snapshot_checking)
            snapshot_bounded++;
        end
        snapshot_expected = 1'b0;
        snapshot_bound = -1;
        if (snapshot_checking)
          snapshot_falls++;
      end else if (snapshot_expected && snapshot_bound >= 0 && snapshot_read_edge >= snapshot_bound) begin
        snapshot_fail($sformatf("STATUS bit 1 still 1 %0d hclk edges after the first read of CORE_LIVE at 1",
                                SNAPSHOT_BOUND_EDGES));
        snapshot_bound = -1;
      end
      if (live === 1'b0)
        live_read_low = 1'b1;
      if (live === 1'b1 && live_read_low) begin
        live_read_low = 1'b0;
        if (snapshot_expected)
          snapshot_bound = snapshot_read_edge + SNAPSHOT_BOUND_EDGES;
      end
    end

    if (hresetn !== 1'b1) begin
      snapshot_expected = snapshot_after_fabric;
      snapshot_bound = -1;
      snapshot_write_due = 1'b0;
      snapshot_read_due = 1'b0;
    end else begin
      // A write to SNAPSHOT counts from the end of its data phase. One
      // without the error clear merges with a snapshot pending, which keeps
      // its bound, and one with it may be taken as a later snapshot.
      if (snapshot_write_due && ahb_hwdata[0] === 1'b1) begin
        if (!snapshot_expected || ahb_hwdata[1] !== 1'b0)
          snapshot_bound = -1;
        snapshot_expected = 1'b1;
      end
      snapshot_write_due = ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1
                           && ahb_hwrite === 1'b1 && ahb_haddr[11:2] === SNAPSHOT_ADDRESS[11:2];
      snapshot_read_due = ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1
                          && ahb_hwrite === 1'b0 && ahb_haddr[11:2] === STATUS_ADDRESS[11:2];
      snapshot_read_edge = hclk_edges;
      snapshot_read_ns = $realtime;
    end
  end

  // PHASE OF THE LIVE FLAG
  // A case can place the next rst_n edge so that the flag's edge comes a
  // given time before the next hclk edge. Both clocks run free, so the
  // flag's edge is known from the clk edge that launches rst_n. Times are
  // counted in steps of 100 fs to keep edges that meet exact.
  localparam int LEAD_LIMIT = 400;    // clk edges searched for the phase

  logic    lead_due = 1'b0;
  longint  lead_low = 0;              // 100 fs steps, the lead must exceed it
  longint  lead_high = 0;             // and not exceed this
  realtime hclk_rise_ns = 0.0;

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  function automatic longint time_steps(input realtime value_ns);
    return longint'(value_ns * 1.0e4);
  endfunction

  // Called at a clk edge, it returns at the first clk edge from which rst_n
  // gives the flag's edge the asked lead.
  task automatic wait_live_lead(input logic rising);
    wait_flag_lead(live_edge_count(rising, test_mode === 1'b1));
  endtask

  // the same for a flag's edge that comes edges clk edges after this one
  task automatic wait_flag_lead(input int edges);
    longint flag_steps;
    longint lead_steps;
    longint hclk_steps;
    if (!lead_due)
      return;
    lead_due = 1'b0;
    hclk_steps = time_steps(HCLK_PERIOD_NS);
    for (int i = 0; i < LEAD_LIMIT; i++) begin
      flag_steps = time_steps($realtime) + edges * time_steps(clock_period());
      lead_steps = hclk_steps - (flag_steps - time_steps(hclk_rise_ns)) % hclk_steps;
      if (lead_steps > lead_low && lead_steps <= lead_high)
        return;
      @(posedge clk);
    end
    fail($sformatf("no clk edge within %0d gives the live flag a lead of %0.4f to %0.4f ns",
                   LEAD_LIMIT, lead_low / 1.0e4, lead_high / 1.0e4));
  endtask

  // CORE RESET MET BY A FABRIC RESET
  // rst_n is low across width clk edges. hresetn is sampled low from hclk
  // edge fabric_edge after the fall of rst_n or after the live flag's rise,
  // where edge 1 is the first hclk edge after it and edges 0 and below come
  // before it, and is held by hold_fabric_reset. With no cycles the core
  // reset is alone, and the clk edges from the rise of rst_n to src_ready
  // high are kept as the count that the others must match. The next frame
  // is offered from just after clk edge 3, so that none of it is lost in
  // the reset. The schedule says whether hresetn is low at the hclk edge
  // at which the transfer after the core reset would start, and whether the
  // frame's first word must be taken inside the fabric reset.
  localparam int TRANSFER_START_EDGE = 3;   // hclk edges after the live flag's rise
  localparam int READY_HCLK_CYCLES   = 16;  // from the rise of hresetn to src_ready high
  localparam int INSIDE_CYCLES       = 16;  // clk cycles before the rise of hresetn for a word inside

  int      ready_reference = -1;
  logic    start_edge_seen = 1'b0;
  logic    start_edge_low = 1'b0;
  logic    pair_running = 1'b0;
  logic    pair_now = 1'b0;               // hresetn falls with rst_n
  longint  pair_edge_steps = 0;           // or just after the hclk edge at this time
  int      pair_cycles = 0;
  realtime pair_release_ns = 0.0;

  task automatic pair_fabric_reset();
    if (pair_now)
      hresetn = 1'b0;
    else
      while (time_steps($realtime) < pair_edge_steps)
        @(posedge hclk);
    hold_fabric_reset(pair_cycles);
    pair_release_ns = $realtime + HOLD_NS;
    pair_running = 1'b0;
  endtask

  task automatic reset_pair(input int width, input int fabric_edge, input logic from_rise, input logic start_low,
                            input logic taken_inside, input int cycles, input int limit);
    longint clk_steps;
    longint hclk_steps;
    longint anchor_steps;
    longint first_steps;
    realtime fall_ns;
    realtime ready_ns;
    int count;
    int fall_edge;
    string place;

    clk_steps = time_steps(clock_period());
    hclk_steps = time_steps(HCLK_PERIOD_NS);
    ahb_aligned = 1'b0;
    start_edge_seen = 1'b0;
    pair_running = cycles > 0;
    pair_cycles = cycles;
    pair_now = 1'b0;

    // hresetn first, with rst_n falling between hclk edges 0 and 1
    if (cycles > 0 && !from_rise && fabric_edge <= 0) begin
      @(posedge hclk);
      pair_edge_steps = time_steps($realtime);
      fork
        pair_fabric_reset();
      join_none
      repeat (1 - fabric_edge) @(posedge hclk);
      @(posedge clk);
    end else begin
      @(posedge clk);
      if (from_rise)
        wait_flag_lead(width + LIVE_RISE_EDGE);
    end
    #0.29;
    rst_n = 1'b0;
    fall_ns = $realtime;

    // or rst_n first, with hresetn placed on the hclk edges after its fall
    // or after the flag's clk edge
    if (cycles > 0 && (from_rise || fabric_edge > 0)) begin
      anchor_steps = time_steps(fall_ns);
      if (from_rise)
        anchor_steps += (width + LIVE_RISE_EDGE) * clk_steps - time_steps(0.29);
      first_steps = anchor_steps + hclk_steps - (anchor_steps - time_steps(hclk_rise_ns)) % hclk_steps;
      pair_now = !from_rise && fabric_edge == 1;
      pair_edge_steps = first_steps + (fabric_edge - 2) * hclk_steps;
      if (!pair_now && pair_edge_steps <= time_steps($realtime))
        fail($sformatf("hresetn asked to fall from hclk edge %0d, which is already past", fabric_edge));
      fork
        pair_fabric_reset();
      join_none
    end

    // rst_n rises after clk edge width, the frame is offered after edge 3,
    // and the count runs from the rise until an edge samples src_ready high
    // once the reset has acted
    count = -1;
    fall_edge = 0;
    forever begin
      @(posedge clk);
      fall_edge++;
      if (count >= 0)
        count++;
      if (fall_edge >= READY_LOW_EDGE && count > 0 && src_ready === 1'b1)
        break;
      if (fall_edge == width) begin
        rst_n <= #0.37 1'b1;
        count = 0;
      end
      if (fall_edge == 3)
        source_limit <= #0.3 limit;
      if (fall_edge > WAIT_LIMIT) begin
        fail($sformatf("src_ready still low %0d clk edges after rst_n fell", WAIT_LIMIT));
        finish_run();
      end
    end
    ready_ns = $realtime;
    wait (!pair_running);

    if (cycles == 0)
      place = "alone";
    else if (from_rise)
      place = $sformatf("with hresetn low from hclk edge %0d after the live flag's rise for %0d cycles",
                        fabric_edge, cycles);
    else
      place = $sformatf("with hresetn low from hclk edge %0d after rst_n fell for %0d cycles", fabric_edge, cycles);
    $display("core reset of %0d clk edges at %0.3f ns %s: src_ready high %0d clk edges after rst_n rose%s",
             width, fall_ns, place, count,
             cycles == 0 ? "" : $sformatf(", %0.3f ns after hresetn rose", ready_ns - pair_release_ns));
    if (cycles == 0) begin
      ready_reference = count;
      return;
    end

    if (!start_edge_seen) begin
      fail("no rise of the live flag seen after the core reset");
      return;
    end
    if (start_edge_low !== start_low) begin
      fail($sformatf("hresetn %s at the hclk edge at which the transfer after the core reset would start, the schedule has it %s",
                     start_edge_low ? "low" : "high", start_low ? "low" : "high"));
      return;
    end

    // The transfer waits for hresetn, so src_ready does too.
    if (start_low) begin
      if (ready_ns < pair_release_ns)
        fail($sformatf("src_ready high %0d clk edges after rst_n rose, %0.3f ns before hresetn rose, with hresetn low when the transfer after the core reset would start",
                       count, pair_release_ns - ready_ns));
      else if (ready_ns > pair_release_ns + READY_HCLK_CYCLES * HCLK_PERIOD_NS)
        fail($sformatf("src_ready high %0.3f ns after hresetn rose, later than %0d hclk cycles",
                       ready_ns - pair_release_ns, READY_HCLK_CYCLES));
      return;
    end

    // The transfer went out before the fabric reset, so src_ready keeps its count.
    if (ready_reference < 0)
      fail("no count of src_ready after a core reset alone to compare with");
    else if (count != ready_reference)
      fail($sformatf("src_ready high %0d clk edges after rst_n rose, %0d after a core reset alone",
                     count, ready_reference));
    if (taken_inside && ready_ns + INSIDE_CYCLES * clock_period() > pair_release_ns)
      fail($sformatf("first word taken %0.3f ns after hresetn rose, the schedule needs it %0d clk cycles before",
                     ready_ns - pair_release_ns, INSIDE_CYCLES));
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source(input int count);
    int waited;
    waited = 0;
    while (source_taken < count) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("timeout: %0d of %0d source words taken", source_taken, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_output(input int count);
    int waited;
    waited = 0;
    while (beat_index < count) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("timeout: %0d of %0d output beats taken", beat_index - segment_start,
                       count - segment_start));
        finish_run();
      end
    end
  endtask

  // FIGURES
  task automatic report_throughput(input int minimum);
    longint span;
    real rate;
    span = last_beat_cycle - first_beat_cycle + 1;
    if (beats_taken == 0 || span <= 0) begin
      fail("no output beats to measure");
      return;
    end
    rate = 4.0 * beats_taken / span;
    $display("FIGURE view_pixels_per_cycle %0.4f", rate);
    $display("FIGURE load_start_ns %0.1f", first_beat_ns);
    $display("FIGURE load_end_ns %0.1f", last_take_ns);
    $display("beats %0d over %0d cycles", beats_taken, span);
    if (rate < minimum / 100.0)
      fail($sformatf("throughput %0.4f below %0.2f view pixels a cycle", rate, minimum / 100.0));
  endtask

  task automatic idle_window(input int count);
    realtime start_ns;
    int taken;
    int beats;
    wait_cycles(64);
    start_ns = $realtime;
    taken = source_taken;
    beats = beats_taken;
    wait_cycles(count);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (source_taken != taken || beats_taken != beats || src_valid)
      fail("traffic inside the idle window");
  endtask

  // CASE FILES
  task automatic load_case();
    operations[0] = '1;
    $readmemh({case_dir, "/", test_name, ".src.hex"}, source_words);
    $readmemh({case_dir, "/", test_name, ".out.hex"}, expected_beats);
    $readmemh({case_dir, "/", test_name, ".ops.hex"}, operations);
    if (operations[0][63:56] !== OP_SEGMENT) begin
      fail($sformatf("no case data for run %s", test_name));
      finish_run();
    end
    $display("run %s, seed %0d", test_name, seed);
  endtask

  // The next case starts from the bench's defaults with the design as the
  // first case left it.
  task automatic next_case();
    int comma;
    comma = -1;
    for (int i = next_name.len() - 1; i >= 0; i--)
      if (next_name[i] == ",")
        comma = i;
    if (comma < 0) begin
      test_name = next_name;
      next_name = "";
    end else begin
      test_name = next_name.substr(0, comma - 1);
      next_name = next_name.substr(comma + 1, next_name.len() - 1);
    end
    source_limit = 0;
    source_taken = 0;
    source_percent = 100;
    repeat_source_length = 0;
    repeat_beat_length = 0;
    out_percent = 100;
    stall_cycles = 0;
    beats_taken = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    source_waits = 0;
    out_waits = 0;
    ahb_aligned = 1'b0;
    load_case();
  endtask

  // CONTROL
  initial begin : control
    logic [63:0] operation;
    logic [7:0] code;
    logic [23:0] argument;
    logic [31:0] value;
    logic [31:0] data;
    real period_ns;
    int index;

    // The design's assertions watch state that only its reset defines, and
    // gate-level runs start from random state, so they stay off until the
    // power-up reset has reached every register.
    $assertoff;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("next=%s", next_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)
        && (period_ns < 0.99 * clock_period() || period_ns > 1.01 * clock_period()))
      fail($sformatf("clk runs at %0.4f ns, asked for %0.4f ns", clock_period(), period_ns));
    $display("clk at %0.4f ns, hclk at %0.4f ns", clock_period(), HCLK_PERIOD_NS);
    source_random ^= seed * 32'h0101_0101;
    out_random ^= seed * 32'h1010_1010;

    load_case();

    // power-up reset, fabric released on an edge and core at an odd time
    repeat (8) @(posedge hclk);
    hresetn <= #HOLD_NS 1'b1;
    wait_cycles(24);
    $asserton;
    #0.3;
    rst_n = 1'b1;
    out_percent = 100;

    index = 0;
    forever begin
      operation = operations[index++];
      {code, argument, value} = {operation[63:56], operation[55:32], operation[31:0]};
      case (code)
        OP_SEGMENT: begin
          segment_start = value;
          segment_end = int'(argument);
          beat_index = value;
        end

        OP_SEND:
          source_limit = value;

        OP_WAIT_SOURCE: begin
          ahb_aligned = 1'b0;
          wait_source(value);
        end

        OP_WAIT_OUTPUT: begin
          ahb_aligned = 1'b0;
          wait_output(value);
        end

        OP_WRITE:
          ahb_write(argument[11:0], value);

        OP_READ: begin
          ahb_read(argument[11:0], data);
          check_read(argument[11:0], data, value, '1);
        end

        OP_READ_MASKED: begin
          ahb_read(argument[11:0], data);
          check_read(argument[11:0], data, value, operations[index++][31:0]);
        end

        OP_WRITE_READ: begin
          ahb_write_read(argument[11:0], value, argument[11:0], data);
          check_read(argument[11:0], data, operations[index++][31:0], '1);
        end

        OP_WRITE_STATUS: begin
          ahb_write_read(argument[11:0], value, STATUS_ADDRESS, data);
          check_read(STATUS_ADDRESS, data, operations[index][31:0], operations[index + 1][31:0]);
          index += 2;
        end

        OP_SNAPSHOT: begin
          ahb_write(SNAPSHOT_ADDRESS, value);
          ahb_poll(1, "snapshot");
        end

        OP_SNAPSHOT_REQUEST:
          ahb_write(SNAPSHOT_ADDRESS, value);

        OP_POLL_SNAPSHOT:
          ahb_poll(1, "snapshot");

        OP_POLL_CONFIG:
          ahb_poll(0, "configuration transfer");

        OP_IDLE: begin
          ahb_aligned = 1'b0;
          wait_cycles(value);
        end

        OP_CORE_RESET_ASSERT: begin
          ahb_aligned = 1'b0;
          @(posedge clk);
          wait_live_lead(1'b0);
          #0.29;
          rst_n = 1'b0;
          wait_cycles(3);
        end

        OP_CORE_RESET_RELEASE: begin
          ahb_aligned = 1'b0;
          $display("core reset: %0d of %0d beats out before it", beat_index - segment_start,
                   segment_end - segment_start);
          @(posedge clk);
          wait_live_lead(1'b1);
          #0.37;
          rst_n = 1'b1;
          segment_start = value;
          segment_end = int'(argument);
          beat_index = value;
        end

        OP_FABRIC_RESET: begin
          snapshot_after_fabric = argument[0];
          fabric_reset(value);
        end

        OP_OUT_READY:
          out_percent = int'(argument);

        OP_OUT_STALL:
          stall_cycles = value;

        OP_SOURCE_RATE:
          source_percent = int'(argument);

        // The word that completes the second tile is taken about a tile
        // time after the first tile was complete, so by then a beat of the
        // first tile must be offered although out_ready is low.
        OP_STALL_SOURCE: begin
          ahb_aligned = 1'b0;
          stall_hold = 1'b1;
          wait_source(value);
          if (out_valid !== 1'b1)
            fail($sformatf("out_valid %b with out_ready low after %0d source words", out_valid, value));
          stall_hold = 1'b0;
        end

        OP_REPEAT_SOURCE: begin
          repeat_source_start = value;
          repeat_source_length = int'(argument);
        end

        OP_REPEAT_BEATS: begin
          repeat_beat_start = value;
          repeat_beat_length = int'(argument);
        end

        OP_THROUGHPUT:
          report_throughput(value);

        OP_IDLE_WINDOW: begin
          ahb_aligned = 1'b0;
          idle_window(value);
        end

        OP_TEST_PINS: begin
          ahb_aligned = 1'b0;
          @(posedge clk);
          test_mode <= #HOLD_NS value[0];
          scan_en   <= #HOLD_NS value[1];
        end

        OP_LIVE_CHECK:
          live_checking = value[0];

        OP_STATUS_STREAM: begin
          if (value[0]) begin
            status_streaming = 1'b1;
            stream_running = 1'b1;
            fork
              status_stream();
            join_none
          end else begin
            status_streaming = 1'b0;
            wait (!stream_running);
            ahb_aligned = 1'b0;
          end
        end

        OP_LIVE_WINDOW:
          live_window(value[0]);

        OP_POLL_LIVE:
          ahb_poll(3, "core live flag", 1'b1);

        OP_SNAPSHOT_CHECK:
          snapshot_checking = value[0];

        OP_STREAM_ACTION: begin
          if (!status_streaming) begin
            fail($sformatf("stream action %h without a STATUS stream", argument));
            finish_run();
          end
          stream_argument = argument;
          stream_data = value;
          snapshot_after_fabric = argument[ACTION_PENDING];
          stream_action_due = 1'b1;
          wait (!stream_action_due);
        end

        OP_SNAPSHOT_LABEL:
          $display("snapshot case %0d at %0.3f ns, parity %0s, error clear %0d", value[7:0], $realtime,
                   value[10] ? "open" : value[8] ? "odd" : "even", value[9]);

        OP_CORE_PULSE: begin
          ahb_aligned = 1'b0;
          $display("core reset pulse: %0d of %0d beats out before it", beat_index - segment_start,
                   segment_end - segment_start);
          segment_start = value;
          segment_end = int'(argument);
          beat_index = value;
          operation = operations[index++];
          core_pulse(operation[32], int'(operation[31:0]));
        end

        OP_SNAPSHOT_PAIR: begin
          snapshot_pair(value[7:0], value[15:8], int'(argument));
          ahb_poll(1, "snapshot");
        end

        OP_WRITE_FABRIC_RESET: begin
          // the forked reset reads its operands after the loop has moved on
          fabric_address = argument[11:0];
          fabric_data = value;
          operation = operations[index++];
          fabric_delay = int'(operation[55:32]);
          fabric_cycles = int'(operation[31:0]);
          snapshot_after_fabric = 1'b0;
          fabric_running = 1'b1;
          ahb_aligned = 1'b0;
          fork
            write_fabric_reset();
          join_none
        end

        OP_FABRIC_JOIN: begin
          wait (!fabric_running);
          ahb_aligned = 1'b0;
        end

        OP_BANK_VALUE:
          bank_old[bank_slot(argument[11:0])] = value;

        OP_BANK_STREAM: begin
          if (value[0]) begin
            bank_checks(1'b1);
            bank_streaming = 1'b1;
            bank_running = 1'b1;
            fork
              bank_stream();
            join_none
          end else begin
            bank_streaming = 1'b0;
            wait (!bank_running);
            ahb_aligned = 1'b0;
            bank_checks(1'b0);
          end
        end

        OP_RESET_PAIR: begin
          $display("resets: %0d of %0d beats out before them", beat_index - segment_start,
                   segment_end - segment_start);
          segment_start = value;
          segment_end = int'(argument);
          beat_index = value;
          operation = operations[index++];
          data = operations[index++][31:0];
          reset_pair(int'(operation[39:32]), int'($signed(operation[47:40])), operation[48], operation[49],
                     operation[50], int'(data), int'(operation[31:0]));
        end

        // A snapshot taken while the next tile streams in holds none of its
        // counts only if that tile was not yet complete, and so not drained.
        OP_SOURCE_BELOW: begin
          $display("snapshot done at %0.3f ns with %0d source words taken", $realtime, source_taken);
          if (source_taken >= int'(value))
            fail($sformatf("%0d source words taken when the snapshot completed, the schedule needs fewer than %0d",
                           source_taken, value));
        end

        // lead of the flag's edge on the next hclk edge, in ps
        OP_LIVE_LEAD: begin
          lead_due = 1'b1;
          lead_low = 10 * longint'(argument);
          lead_high = 10 * longint'(value);
        end

        OP_END: begin
          wait_source(source_limit);
          wait_output(segment_end);
          wait_cycles(QUIET_CYCLES);
          $display("%0d source words, %0d beats checked, %0d errors", source_taken, beats_taken, errors);
          $display("source held %0d cycles, output held %0d cycles", source_waits, out_waits);
          if (snapshot_checking)
            $display("snapshot checks: %0d STATUS reads, %0d snapshots done, %0d of them within the bound",
                     snapshot_reads, snapshot_falls, snapshot_bounded);
          if (next_name != "") begin
            next_case();
            index = 0;
          end else begin
            $display("FIGURE cycles %0d", cycle);
            finish_run();
          end
        end

        default: begin
          fail($sformatf("unknown operation %h at %0d", operation, index - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
