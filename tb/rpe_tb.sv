`timescale 1ns/100fs

// verilator lint_off INITIALDLY

module rpe_tb;

  // LIMITS
  localparam int SOURCE_DEPTH    = 32768;
  localparam int OUTPUT_DEPTH    = 65536;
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
  localparam int QUIET_CYCLES    = 1000;    // watched for stray beats at the end
  localparam real CLK_PERIOD_NS  = 0.8417;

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

  // REGISTERS
  localparam logic [11:0] STATUS_ADDRESS   = 12'h004;
  localparam logic [11:0] SNAPSHOT_ADDRESS = 12'h008;
  localparam logic [11:0] SCALE0_ADDRESS   = 12'h020;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // The two half periods add up to 841.7 ps at 100 fs resolution.
  initial forever begin
    #0.4208 clk = 1'b1;
    #0.4209 clk = 1'b0;
  end

  // hclk is stretched by 0.4 ps and offset, so that its phase against clk
  // keeps moving for the length of every run.
  initial begin
    #0.3131;
    forever begin
      #1.2502 hclk = 1'b1;
      #1.2502 hclk = 1'b0;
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
      reset_low_edges++;
      release_edges = 0;
      if (reset_low_edges >= 2)
        reset_seen = 1'b1;
    end else begin
      reset_low_edges = 0;
      if (reset_seen)
        release_edges++;
    end
    if (reset_low_edges >= RESET_EDGES)
      checking = 1'b1;

    if (checking) begin
      if ($isunknown(src_ready) || $isunknown(out_valid))
        fail($sformatf("src_ready %b, out_valid %b unknown", src_ready, out_valid));

      // outputs while the core is in reset and clearing
      if (reset_low_edges >= RESET_EDGES && out_valid !== 1'b0)
        fail("out_valid high during core reset");
      if ((reset_low_edges >= RESET_EDGES || (release_edges > 0 && release_edges <= CLEAR_CYCLES))
          && src_ready !== 1'b0)
        fail($sformatf("src_ready high %0d cycles after the core reset",
                       reset_low_edges >= RESET_EDGES ? 0 : release_edges));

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
                                output logic [31:0] read_data);
    ahb_align();
    ahb_address(address, 1'b1);
    @(posedge hclk);
    ahb_address(address, 1'b0);
    ahb_hwdata <= #HOLD_NS data;
    @(posedge hclk);
    ahb_idle();
    @(posedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_poll(input int status_bit, input string what);
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[status_bit] === 1'b0)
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
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)
        && (period_ns < 0.99 * CLK_PERIOD_NS || period_ns > 1.01 * CLK_PERIOD_NS))
      fail($sformatf("clk runs at %0.4f ns, asked for %0.4f ns", CLK_PERIOD_NS, period_ns));
    source_random ^= seed * 32'h0101_0101;
    out_random ^= seed * 32'h1010_1010;

    operations[0] = '1;
    $readmemh({case_dir, "/", test_name, ".src.hex"}, source_words);
    $readmemh({case_dir, "/", test_name, ".out.hex"}, expected_beats);
    $readmemh({case_dir, "/", test_name, ".ops.hex"}, operations);
    if (operations[0][63:56] !== OP_SEGMENT) begin
      fail($sformatf("no case data for run %s", test_name));
      finish_run();
    end
    $display("run %s, seed %0d", test_name, seed);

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
          ahb_write_read(argument[11:0], value, data);
          check_read(argument[11:0], data, operations[index++][31:0], '1);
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
          #0.29;
          rst_n = 1'b0;
          wait_cycles(3);
        end

        OP_CORE_RESET_RELEASE: begin
          ahb_aligned = 1'b0;
          $display("core reset: %0d of %0d beats out before it", beat_index - segment_start,
                   segment_end - segment_start);
          @(posedge clk);
          #0.37;
          rst_n = 1'b1;
          segment_start = value;
          segment_end = int'(argument);
          beat_index = value;
        end

        OP_FABRIC_RESET:
          fabric_reset(value);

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

        OP_END: begin
          wait_source(source_limit);
          wait_output(segment_end);
          wait_cycles(QUIET_CYCLES);
          $display("%0d source words, %0d beats checked, %0d errors", source_taken, beats_taken, errors);
          $display("source held %0d cycles, output held %0d cycles", source_waits, out_waits);
          $display("FIGURE cycles %0d", cycle);
          finish_run();
        end

        default: begin
          fail($sformatf("unknown operation %h at %0d", operation, index - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
