`timescale 1ns/100fs

module rpe_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        src_valid,
  input logic        src_ready,
  input logic        out_valid,
  input logic        out_ready,
  input logic        test_mode,
  input logic        scan_en,
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_hsel,
  input logic        ahb_hready,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [11:0] ahb_haddr,
  input logic [31:0] ahb_hwdata,
  input logic [31:0] ahb_hrdata
);

  // LIMITS
  localparam int GATES        = 5;
  localparam int QUIET_EDGES  = 31;      // edges passed after the last command
  localparam int CLEAR_CYCLES = 256;     // warped-depth clear after a core reset
  localparam int RESET_EDGES  = 5;       // edges sampling rst_n low before checking starts
  localparam int REPORT_LIMIT = 3;       // violations listed for each rule
  localparam longint NEVER    = -64'sd1000000000;

  // REGISTERS
  localparam logic [11:0] STATUS_ADDRESS   = 12'h004;
  localparam logic [11:0] SNAPSHOT_ADDRESS = 12'h008;

  // RULES
  typedef enum int {
    ALIKE, TEST_MODE, AFTER_COMMAND, HELD_WORD, BUSY, RESET, STOP, WAKE_COMMAND, REQUEST, RULES
  } rule_t;

  function automatic string rule_name(input rule_t rule);
    case (rule)
      ALIKE:         return "gates alike";
      TEST_MODE:     return "test mode";
      AFTER_COMMAND: return "after the last command";
      HELD_WORD:     return "held source word";
      BUSY:          return "output busy";
      RESET:         return "core reset";
      STOP:          return "stop";
      WAKE_COMMAND:  return "command after wake-up";
      default:       return "request";
    endcase
  endfunction

  function automatic string gate_name(input int gate);
    return gate == 0 ? "u_gate_spine" : $sformatf("u_gate_part%0d", gate - 1);
  endfunction

  int violations [RULES];

  function automatic void violation(input rule_t rule, input string message);
    violations[rule]++;
    if (violations[rule] <= REPORT_LIMIT)
      rpe_tb.fail($sformatf("root gates, %s: %s", rule_name(rule), message));
    if (violations[rule] == REPORT_LIMIT + 1)
      $display("root gates, %s: further violations not listed", rule_name(rule));
  endfunction

  // GATED CLOCKS
  // The root gates have no port, so their outputs are observed by name.
  // A gate passed an edge of clk when its output rose with it.
  logic [GATES-1:0] gated_clk;
  int               rises [GATES];

  assign gated_clk = {rpe_tb.dut.u_gate_part3.gated_clk, rpe_tb.dut.u_gate_part2.gated_clk,
                      rpe_tb.dut.u_gate_part1.gated_clk, rpe_tb.dut.u_gate_part0.gated_clk,
                      rpe_tb.dut.u_gate_spine.gated_clk};

  for (genvar g = 0; g < GATES; g++) begin : g_rises
    always @(posedge gated_clk[g])
      rises[g]++;
  end

  // BROADCAST PORTS
  // Commands as the partitions sample them at their pins. All four share
  // the broadcast, and a command seen at any of them counts.
  logic [3:0]  fill_ports;
  logic [3:0]  drain_ports;
  logic [3:0]  cfg_ports;
  logic [47:0] data_port;

  assign fill_ports  = {rpe_tb.dut.u_part3.bc_fill, rpe_tb.dut.u_part2.bc_fill,
                        rpe_tb.dut.u_part1.bc_fill, rpe_tb.dut.u_part0.bc_fill};
  assign drain_ports = {rpe_tb.dut.u_part3.bc_drain, rpe_tb.dut.u_part2.bc_drain,
                        rpe_tb.dut.u_part1.bc_drain, rpe_tb.dut.u_part0.bc_drain};
  assign cfg_ports   = {rpe_tb.dut.u_part3.bc_cfg, rpe_tb.dut.u_part2.bc_cfg,
                        rpe_tb.dut.u_part1.bc_cfg, rpe_tb.dut.u_part0.bc_cfg};
  assign data_port   = rpe_tb.dut.u_part0.bc_data;

  // PENDING REQUESTS
  // A configuration transfer is pending from a write to ZERO_PLANE or SCALE,
  // or from a fabric reset, and a snapshot from a write of SNAPSHOT bit 0.
  // Either ends for the bench at the first STATUS read, made after it, that
  // shows its bit at 0. The core's own pending time lies inside that.
  logic        config_pending = 1'b0;
  logic        snapshot_pending = 1'b0;
  longint      hclk_edge = 0;
  longint      config_edge = 0;
  longint      snapshot_edge = 0;
  logic        data_phase = 1'b0;
  logic        data_write = 1'b0;
  logic [11:0] data_address = '0;
  longint      address_edge = 0;

  function automatic logic config_address(input logic [11:0] address);
    return address[11:2] == 10'h004 || (address[11:2] >= 10'h008 && address[11:2] <= 10'h00F);
  endfunction

  always @(posedge hclk) begin : requests
    hclk_edge++;
    if (hresetn !== 1'b1) begin
      snapshot_pending = 1'b0;
      config_pending = 1'b1;
      config_edge = hclk_edge;
      data_phase = 1'b0;
    end else begin
      if (data_phase && data_write) begin
        if (config_address(data_address)) begin
          config_pending = 1'b1;
          config_edge = hclk_edge;
        end
        if (data_address[11:2] == SNAPSHOT_ADDRESS[11:2] && ahb_hwdata[0]) begin
          snapshot_pending = 1'b1;
          snapshot_edge = hclk_edge;
        end
      end
      if (data_phase && !data_write && data_address[11:2] == STATUS_ADDRESS[11:2]) begin
        if (ahb_hrdata[0] === 1'b0 && address_edge > config_edge)
          config_pending = 1'b0;
        if (ahb_hrdata[1] === 1'b0 && address_edge > snapshot_edge)
          snapshot_pending = 1'b0;
      end
      data_phase   = ahb_hsel && ahb_hready && ahb_htrans[1];
      data_write   = ahb_hwrite;
      data_address = ahb_haddr;
      address_edge = hclk_edge;
    end
  end

  // SAMPLES
  // Everything is taken as the edge of clk samples it, and the gates are
  // judged at the falling edge that follows.
  longint edge_count = 0;
  logic   command_s;
  logic   drain_s;
  logic   pixel_s;
  logic   take_s;
  logic   beat_s;
  logic   out_valid_s;
  logic   src_ready_s;
  logic   rst_n_s;
  logic   test_s;
  logic   request_s;

  always @(posedge clk) begin : samples
    edge_count++;
    command_s   = |(fill_ports | drain_ports | cfg_ports) === 1'b1;
    drain_s     = |drain_ports === 1'b1;
    pixel_s     = |fill_ports === 1'b1 && data_port[46] === 1'b0;
    take_s      = src_valid === 1'b1 && src_ready === 1'b1;
    beat_s      = out_valid === 1'b1 && out_ready === 1'b1;
    out_valid_s = out_valid !== 1'b0;
    src_ready_s = src_ready === 1'b1;
    rst_n_s     = rst_n === 1'b1;
    test_s      = test_mode !== 1'b0 || scan_en !== 1'b0;
    request_s   = config_pending || snapshot_pending;
  end

  // STATE
  logic   checking = 1'b0;
  int     low_edges = 0;
  int     release_edges = 0;
  logic   clear_done = 1'b0;
  longint last_command = NEVER;
  longint takes = 0;
  longint pixel_fills = 0;
  longint drains = 0;
  longint beats = 0;
  logic   busy_before = 1'b0;
  logic   reset_before = 1'b0;
  logic   quiet_before = 1'b0;
  logic   take_before = 1'b0;
  logic   take_two_before = 1'b0;
  logic   request_before = 1'b0;
  logic   request_wake_due = 1'b0;
  longint wake_edge = NEVER;
  longint quiet_edge = NEVER;
  logic   quiet_exact = 1'b0;
  int     seen [GATES];

  // FIGURES
  int closings = 0;
  int exact_closings = 0;
  int wake_ups = 0;
  int request_wake_ups = 0;
  longint test_edges = 0;

  function automatic string gate_list(input logic [GATES-1:0] gates);
    string text;
    text = "";
    for (int g = 0; g < GATES; g++)
      if (gates[g])
        text = {text, text == "" ? "" : " ", gate_name(g)};
    return text;
  endfunction

  always @(negedge clk) begin : judge
    logic [GATES-1:0] passed;
    logic             must_pass;
    rule_t            reason;
    longint           edge_number;
    logic             quiet;

    must_pass = 1'b0;

    for (int g = 0; g < GATES; g++) begin
      passed[g] = rises[g] != seen[g];
      seen[g] = rises[g];
    end
    edge_number = edge_count;

    if (checking) begin
      // every root gate behaves alike
      if (passed != '0 && passed != '1)
        violation(ALIKE, $sformatf("edge %0d passed by %s only", edge_number, gate_list(passed)));

      // test mode passes every edge
      if (test_s) begin
        test_edges++;
        if (passed != '1)
          violation(TEST_MODE, $sformatf("%s stopped edge %0d with test_mode %b scan_en %b",
                                         gate_list(~passed), edge_number, test_mode, scan_en));
      end

      // edges that must pass, with the first reason that applies
      must_pass = 1'b1;
      if (edge_number - last_command >= 1 && edge_number - last_command <= QUIET_EDGES)
        reason = AFTER_COMMAND;
      else if (take_two_before)
        reason = HELD_WORD;
      else if (busy_before)
        reason = BUSY;
      else if (reset_before)
        reason = RESET;
      else
        must_pass = 1'b0;
      if (must_pass && passed != '1)
        case (reason)
          AFTER_COMMAND:
            violation(AFTER_COMMAND, $sformatf("%s stopped edge %0d, edge %0d after the command sampled at edge %0d (edges 1 to %0d must pass)",
                                               gate_list(~passed), edge_number, edge_number - last_command,
                                               last_command, QUIET_EDGES));
          HELD_WORD:
            violation(HELD_WORD, $sformatf("%s stopped edge %0d, one edge after the edge that first sampled the source word taken at edge %0d",
                                            gate_list(~passed), edge_number, edge_number - 2));
          BUSY:
            violation(BUSY, $sformatf("%s stopped edge %0d with output beats or drain results outstanding at the edge before",
                                      gate_list(~passed), edge_number));
          default:
            violation(RESET, $sformatf("%s stopped edge %0d during the core reset or the clear after it",
                                       gate_list(~passed), edge_number));
        endcase

      // every condition false at the edge before: this edge must not pass
      if (quiet_before && !test_s && rst_n_s && passed != '0)
        violation(STOP, $sformatf("%s passed edge %0d, %0d edges after the command sampled at edge %0d, with every condition false since edge %0d",
                                  gate_list(passed), edge_number, edge_number - last_command, last_command,
                                  quiet_edge));
      if (quiet_before && !test_s && rst_n_s && edge_number - 1 == quiet_edge) begin
        closings++;
        exact_closings += quiet_exact;
      end

      // no command until the cycle after edge n + 2
      if (command_s && edge_number <= wake_edge + 2)
        violation(WAKE_COMMAND, $sformatf("command sampled at edge %0d, n + %0d for the source word first sampled held at edge n = %0d",
                                          edge_number, edge_number - wake_edge, wake_edge));

      // a pending request opens the gates before it completes
      if (request_s && !request_before && passed == '0)
        request_wake_due = 1'b1;
      if (passed == '1 && request_wake_due) begin
        request_wake_due = 1'b0;
        request_wake_ups++;
      end
      if (!request_s && request_before && request_wake_due) begin
        request_wake_due = 1'b0;
        violation(REQUEST, $sformatf("request completed by edge %0d with no edge passed since it was made",
                                     edge_number));
      end
    end

    // COUNTS
    quiet = edge_number - last_command >= QUIET_EDGES && !command_s && !out_valid_s
            && beats == 2 * drains && takes == pixel_fills && !request_s && !test_s && rst_n_s
            && clear_done;
    if (quiet && !quiet_before) begin
      quiet_edge = edge_number;
      quiet_exact = must_pass;
    end
    if (checking && quiet && take_s) begin
      wake_edge = edge_number + 1;
      wake_ups++;
    end

    if (command_s)
      last_command = edge_number;
    takes += take_s;
    pixel_fills += pixel_s;
    drains += drain_s;
    beats += beat_s;

    // core reset as seen at the pin
    if (!rst_n_s) begin
      low_edges++;
      release_edges = 0;
      clear_done = 1'b0;
      takes = 0;
      pixel_fills = 0;
      drains = 0;
      beats = 0;
      if (low_edges >= RESET_EDGES)
        checking = 1'b1;
    end else begin
      if (low_edges > 0 || release_edges > 0)
        release_edges++;
      low_edges = 0;
      if (src_ready_s)
        clear_done = 1'b1;
    end

    busy_before = out_valid_s || beats < 2 * drains;
    reset_before = low_edges >= 2 || (release_edges >= 1 && release_edges <= CLEAR_CYCLES);
    quiet_before = quiet;
    take_two_before = take_before;
    take_before = take_s;
    request_before = request_s;
  end

  final begin
    string text;
    text = "";
    for (int rule = 0; rule < RULES; rule++)
      if (violations[rule] > 0)
        text = {text, $sformatf(", %0d of rule %s", violations[rule], rule_name(rule_t'(rule)))};
    $display("root gates: %0d closings judged (%0d at their exact edge), %0d wake-ups by a source word, %0d by a request, %0d edges in test mode; violations: %0d%s",
             closings, exact_closings, wake_ups, request_wake_ups, test_edges, violations.sum(), text);
  end

endmodule

bind rpe_tb rpe_gate_check u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .src_valid  (src_valid),
  .src_ready  (src_ready),
  .out_valid  (out_valid),
  .out_ready  (out_ready),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .hclk       (hclk),
  .hresetn    (hresetn),
  .ahb_hsel   (ahb_hsel),
  .ahb_hready (ahb_hready),
  .ahb_htrans (ahb_htrans),
  .ahb_hwrite (ahb_hwrite),
  .ahb_haddr  (ahb_haddr),
  .ahb_hwdata (ahb_hwdata),
  .ahb_hrdata (ahb_hrdata)
);
