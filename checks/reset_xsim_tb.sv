`timescale 1ps/1ps

module reset_xsim_tb;

  localparam int RESET_CYCLES = 40;   // core cycles with both resets low
  localparam int SETTLE       = 8;    // cycles after release before the first check
  localparam int WATCH_CYCLES = 700;  // core cycles checked after that
  localparam int TAIL_CYCLES  = 100;  // checked cycles needed after the bank clear
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #421 clk = !clk;
  always #1250 hclk = !hclk;

  // IDLE INPUTS
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         src_valid = 1'b0;
  logic [47:0]  src_data = '0;
  logic         out_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;

  logic         src_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

  rpe_top dut (.*);

  // PARTITION SIGNALS
  logic [3:0] rt_valid;
  logic [3:0] bank_clearing;

  assign rt_valid = {dut.u_part3.rt_valid, dut.u_part2.rt_valid,
                     dut.u_part1.rt_valid, dut.u_part0.rt_valid};
  assign bank_clearing = {dut.u_part3.u_seq.clearing, dut.u_part2.u_seq.clearing,
                          dut.u_part1.u_seq.clearing, dut.u_part0.u_seq.clearing};

  // CHECKS
  int  failures = 0;
  int  core_checks = 0;
  int  fabric_checks = 0;
  bit  core_watch = 1'b0;
  bit  fabric_watch = 1'b0;
  int  clear_end = -1;
  int  ready_rise = -1;

  task automatic unknown(string clock, int cycle, string name, logic [127:0] value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("UNKNOWN %s cycle %0d: %s = %h", clock, cycle, name, value);
  endtask

  // Outputs are sampled at the falling edge, half a period after they change.
  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(src_ready))
        unknown("clk", core_checks, "src_ready", src_ready);
      if ($isunknown(out_valid))
        unknown("clk", core_checks, "out_valid", out_valid);
      if (out_valid === 1'b1 && $isunknown(out_data))
        unknown("clk", core_checks, "out_data", out_data);
      if ($isunknown(rt_valid))
        unknown("clk", core_checks, "rt_valid[3:0]", rt_valid);
      if ($isunknown(bank_clearing))
        unknown("clk", core_checks, "u_seq.clearing[3:0]", bank_clearing);
      if (clear_end < 0 && bank_clearing === 4'b0000)
        clear_end = core_checks;
      if (ready_rise < 0 && src_ready === 1'b1)
        ready_rise = core_checks;
      core_checks++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_watch) begin
      if ($isunknown(ahb_hreadyout))
        unknown("hclk", fabric_checks, "ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp))
        unknown("hclk", fabric_checks, "ahb_hresp", ahb_hresp);
      if ($isunknown(ahb_hrdata))
        unknown("hclk", fabric_checks, "ahb_hrdata", ahb_hrdata);
      fabric_checks++;
    end
  end

  // STATUS READS
  // Once the live flag is set, STATUS is read in back-to-back transfers, and every bit
  // of each read must be known. Its pending bits come from the handshake toggles, which
  // only the resets can set.
  localparam int STATUS_START = 120;  // hclk cycles after the release, past the live flag
  localparam int STATUS_READS = 8;

  int status_checks = 0;

  task automatic status_reads();
    repeat (STATUS_START) @(posedge hclk);
    #100;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b10;
    for (int read = 0; read < STATUS_READS; read++) begin
      @(posedge hclk);
      #100;
      if (read > 0) begin
        if ($isunknown(ahb_hrdata))
          unknown("hclk", fabric_checks, "STATUS", ahb_hrdata);
        status_checks++;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // RESET SEQUENCE
  // The design's assertions are held off until the reset has reached every register. Their
  // disable conditions read registered resets, which are unknown for the first few edges.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_CYCLES / 2) @(posedge clk);
    $asserton(0, dut);
    repeat (RESET_CYCLES / 2) @(posedge clk);

    // The core reset is asynchronous, the fabric reset is released just after an hclk edge.
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #100 hresetn = 1'b1;

    fork
      begin
        repeat (SETTLE) @(posedge hclk);
        fabric_watch = 1'b1;
        status_reads();
      end
      begin
        repeat (SETTLE) @(posedge clk);
        core_watch = 1'b1;
        repeat (WATCH_CYCLES) @(posedge clk);
        core_watch = 1'b0;
      end
    join
    fabric_watch = 1'b0;

    // The window must reach past the bank clear and the rise of src_ready.
    if (clear_end < 0 || clear_end > WATCH_CYCLES - TAIL_CYCLES) begin
      failures++;
      $display("WINDOW bank clear ended at checked cycle %0d, need it by %0d", clear_end,
               WATCH_CYCLES - TAIL_CYCLES);
    end
    if (status_checks != STATUS_READS - 1) begin
      failures++;
      $display("WINDOW %0d STATUS reads checked, need %0d", status_checks, STATUS_READS - 1);
    end
    if (ready_rise < 0) begin
      failures++;
      $display("WINDOW src_ready never rose in %0d checked cycles", core_checks);
    end

    $display("RESET_XSIM core cycles %0d, fabric cycles %0d, bank clear ended at %0d, src_ready rose at %0d",
             core_checks, fabric_checks, clear_end, ready_rise);
    if (failures == 0)
      $display("RESET_XSIM PASS");
    else
      $error("RESET_XSIM FAIL with %0d unknown or missing values", failures);
    $finish;
  end

endmodule
