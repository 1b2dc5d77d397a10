// Top level of the reprojection engine: input, spine, partitions, gather and registers.
module rpe_top #(
  parameter int PART_RETURN_LATENCY = 23,
  // A drain step takes two credits, one for each beat, and each comes back
  // when its beat leaves the FIFO. Counted from the cycle the launch
  // register holds the step:
  //   launch register, down station               2
  //   partition pins to its first result          PART_RETURN_LATENCY
  //   up station, gather register, FIFO           3
  //   credit station, then the second beat        2
  // so a credit is away for PART_RETURN_LATENCY + 7 cycles. Steps leave
  // every second cycle, so full rate needs that many credits rounded up to
  // an even number: 30 beats for a latency of 23.
  parameter int FIFO_DEPTH = (PART_RETURN_LATENCY + 8) / 2 * 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [47:0]  src_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESET
  logic reset_n;
  logic gate_reset_n;
  logic core_rst_n;
  logic part_rst_n;
  logic ready_rst_n;

  top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .gate_reset_n (gate_reset_n),
    .core_rst_n   (core_rst_n),
    .part_rst_n   (part_rst_n),
    .ready_rst_n  (ready_rst_n)
  );

  // ROOT CLOCK GATES
  logic gate_enable;
  logic test_enable;
  logic spine_clk;
  logic part0_clk;
  logic part1_clk;
  logic part2_clk;
  logic part3_clk;

  assign test_enable = test_mode || scan_en;

  rpe_clock_gate u_gate_spine (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (spine_clk)
  );

  rpe_clock_gate u_gate_part0 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (part0_clk)
  );

  rpe_clock_gate u_gate_part1 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (part1_clk)
  );

  rpe_clock_gate u_gate_part2 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (part2_clk)
  );

  rpe_clock_gate u_gate_part3 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (part3_clk)
  );

  // INPUT AND SCHEDULER
  logic         config_valid;
  logic [139:0] core_config;
  logic         config_lock;
  logic         run;
  logic         clearing;
  logic         input_busy;
  logic         launched;
  logic         credit_return;
  logic         error_clear;
  logic         error;
  logic         launch_fill;
  logic         launch_drain;
  logic         launch_cfg;
  logic [47:0]  launch_data;

  top_input #(
    .CREDITS (FIFO_DEPTH)
  ) u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_n       (reset_n),
    .ready_rst_n   (ready_rst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .config_valid  (config_valid),
    .core_config   (core_config),
    .config_lock   (config_lock),
    .clock_enabled (gate_enable),
    .run           (run),
    .clearing      (clearing),
    .busy          (input_busy),
    .launched      (launched),
    .credit_return (credit_return),
    .error_clear   (error_clear),
    .error         (error),
    .bc_fill       (launch_fill),
    .bc_drain      (launch_drain),
    .bc_cfg        (launch_cfg),
    .bc_data       (launch_data)
  );

  // SPINE DOWN
  logic        bc_fill;
  logic        bc_drain;
  logic        bc_cfg;
  logic [47:0] bc_data;
  logic        sync_rst_n;

  top_station #(
    .WIDTH         (52),
    .CONTROL_WIDTH (3)
  ) u_station_down (
    .clk   (spine_clk),
    .rst_n (core_rst_n),
    .d     ({part_rst_n, launch_data, launch_cfg, launch_drain, launch_fill}),
    .q     ({sync_rst_n, bc_data, bc_cfg, bc_drain, bc_fill})
  );

  // PARTITIONS
  logic [3:0]   rt_valid;
  logic [135:0] rt_data;

  rpe_part u_part0 (
    .clk        (part0_clk),
    .sync_rst_n (sync_rst_n),
    .part_id    (2'd0),
    .bc_fill    (bc_fill),
    .bc_drain   (bc_drain),
    .bc_cfg     (bc_cfg),
    .bc_data    (bc_data),
    .rt_valid   (rt_valid[0]),
    .rt_data    (rt_data[33:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rpe_part u_part1 (
    .clk        (part1_clk),
    .sync_rst_n (sync_rst_n),
    .part_id    (2'd1),
    .bc_fill    (bc_fill),
    .bc_drain   (bc_drain),
    .bc_cfg     (bc_cfg),
    .bc_data    (bc_data),
    .rt_valid   (rt_valid[1]),
    .rt_data    (rt_data[67:34]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rpe_part u_part2 (
    .clk        (part2_clk),
    .sync_rst_n (sync_rst_n),
    .part_id    (2'd2),
    .bc_fill    (bc_fill),
    .bc_drain   (bc_drain),
    .bc_cfg     (bc_cfg),
    .bc_data    (bc_data),
    .rt_valid   (rt_valid[2]),
    .rt_data    (rt_data[101:68]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rpe_part u_part3 (
    .clk        (part3_clk),
    .sync_rst_n (sync_rst_n),
    .part_id    (2'd3),
    .bc_fill    (bc_fill),
    .bc_drain   (bc_drain),
    .bc_cfg     (bc_cfg),
    .bc_data    (bc_data),
    .rt_valid   (rt_valid[3]),
    .rt_data    (rt_data[135:102]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // SPINE UP
  logic [3:0]   lane_valid;
  logic [135:0] lane_data;

  top_station #(
    .WIDTH         (140),
    .CONTROL_WIDTH (4)
  ) u_station_up (
    .clk   (spine_clk),
    .rst_n (core_rst_n),
    .d     ({rt_data, rt_valid}),
    .q     ({lane_data, lane_valid})
  );

  // GATHER AND OUTPUT
  logic [7:0]   count_hole;
  logic [7:0]   count_fill;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_ready;
  logic         credit;
  logic         gather_busy;

  top_gather #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_gather (
    .clk        (spine_clk),
    .rst_n      (core_rst_n),
    .accept     (!clearing),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .count_hole (count_hole),
    .count_fill (count_fill),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready),
    .credit     (credit),
    .busy       (gather_busy)
  );

  top_output u_output (
    .clk       (spine_clk),
    .rst_n     (core_rst_n),
    .in_valid  (fifo_valid),
    .in_data   (fifo_data),
    .in_ready  (fifo_ready),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // CREDIT RETURN
  top_station #(
    .WIDTH         (1),
    .CONTROL_WIDTH (1)
  ) u_station_credit (
    .clk   (spine_clk),
    .rst_n (core_rst_n),
    .d     (credit),
    .q     (credit_return)
  );

  // COUNTERS
  logic         snapshot;
  logic [255:0] holes;
  logic [255:0] fills;
  logic         snapshot_error;

  top_counters u_counters (
    .clk            (spine_clk),
    .rst_n          (core_rst_n),
    .count_hole     (count_hole),
    .count_fill     (count_fill),
    .snapshot       (snapshot),
    .error          (error),
    .holes          (holes),
    .fills          (fills),
    .snapshot_error (snapshot_error)
  );

  // REGISTERS
  logic [139:0] config_registers;
  logic         config_write;
  logic         snapshot_write;
  logic         snapshot_clear;
  logic         config_pending;
  logic         snapshot_pending;
  logic         core_live_fabric;
  logic         bank_readable;

  top_ahb u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .config_registers (config_registers),
    .config_write     (config_write),
    .snapshot_write   (snapshot_write),
    .snapshot_clear   (snapshot_clear),
    .config_pending   (config_pending),
    .snapshot_pending (snapshot_pending),
    .core_live        (core_live_fabric),
    .bank_readable    (bank_readable),
    .holes            (holes),
    .fills            (fills),
    .snapshot_error   (snapshot_error)
  );

  // CLOCK CROSSINGS
  logic core_pending;

  top_cdc u_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .config_write     (config_write),
    .config_registers (config_registers),
    .snapshot_write   (snapshot_write),
    .snapshot_clear   (snapshot_clear),
    .config_pending   (config_pending),
    .snapshot_pending (snapshot_pending),
    .live_fabric      (core_live_fabric),
    .bank_readable    (bank_readable),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .config_lock      (config_lock),
    .run              (run),
    .config_valid     (config_valid),
    .core_config      (core_config),
    .snapshot         (snapshot),
    .error_clear      (error_clear),
    .core_pending     (core_pending)
  );

  // IDLE
  top_idle #(
    .QUIET_CYCLES (PART_RETURN_LATENCY + 8)
  ) u_idle (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reset_n         (gate_reset_n),
    .clearing        (clearing),
    .input_busy      (input_busy),
    .launched        (launched),
    .gather_busy     (gather_busy || out_valid),
    .request_pending (core_pending),
    .gate_enable     (gate_enable),
    .run             (run)
  );

  // CHECKS
  // The snapshot bank and its error bit cross to hclk with no synchronizer,
  // so they may change only while the fabric side reads them as 0: in the
  // hclk cycle in which they change and in the next, for any phase and
  // ratio of the two clocks.
  bank_hidden_at_change: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    !$stable({snapshot_error, fills, holes}) |-> !bank_readable);

  bank_hidden_after_change: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    !$stable({snapshot_error, fills, holes}) |=> !bank_readable);

endmodule
