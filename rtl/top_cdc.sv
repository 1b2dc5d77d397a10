// Configuration transfer and snapshot handshake between the fabric and core clocks.
module top_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         config_write,
  input  logic [139:0] config_registers,  // scales in 139:12, zero plane in 11:0
  input  logic         snapshot_write,
  input  logic         snapshot_clear,
  output logic         config_pending,
  output logic         snapshot_pending,
  output logic         live_fabric,
  output logic         bank_readable,     // the snapshot bank may be read

  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_lock,
  input  logic         run,
  output logic         config_valid,
  output logic [139:0] core_config,
  output logic         snapshot,
  output logic         error_clear,
  output logic         core_pending
);

  // FABRIC SIDE

  logic core_live;
  logic config_ack;
  logic snapshot_ack;
  logic config_ack_fabric;
  logic snapshot_ack_fabric;

  rpe_sync #(.WIDTH(3)) u_sync_fabric (
    .clk (hclk),
    .d   ({core_live, snapshot_ack, config_ack}),
    .q   ({live_fabric, snapshot_ack_fabric, config_ack_fabric})
  );

  // CONFIGURATION REQUEST
  logic         config_request;
  logic         config_dirty;
  logic         config_busy;
  logic         config_start;
  logic [139:0] config_transfer;

  assign config_busy  = config_request != config_ack_fabric;
  assign config_start = config_dirty && !config_busy && live_fabric;

  // A fabric reset keeps the request, so a request sent to the live core is
  // taken once and the transfer holds still, and a request that the live
  // core's acknowledge has followed stays equal to it. The one change: while
  // the fabric side does not see the live flag, the request falls to 0 once
  // the synchronized acknowledge reads 0. A request at 1 meets an
  // acknowledge at 0 there only after the core cleared it in a reset, so
  // the core is not live and its acknowledge follows the fall before the
  // flag is set. The request only falls, so the two cannot chase each other
  // while the acknowledge follows, and the fall anchors both at power-up.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      if (!live_fabric && !config_ack_fabric)
        config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_start)
        config_request <= !config_request;
      if (config_write || !live_fabric)
        config_dirty <= 1'b1;
      else if (config_start)
        config_dirty <= 1'b0;
    end
  end

  // Held from the request until the next one, which waits for the acknowledge.
  always_ff @(posedge hclk) begin
    if (hresetn && config_start)
      config_transfer <= config_registers;
  end

  assign config_pending = config_dirty || config_busy;

  // SNAPSHOT REQUEST
  logic snapshot_request;
  logic snapshot_wait;
  logic snapshot_sent;
  logic clear_wait;
  logic clear_hold;
  logic snapshot_busy;
  logic snapshot_start;
  logic snapshot_lost;
  logic snapshot_flight;
  logic snapshot_merge;

  assign snapshot_busy   = snapshot_request != snapshot_ack_fabric;
  assign snapshot_start  = snapshot_wait && !snapshot_busy && live_fabric;
  assign snapshot_lost   = snapshot_sent && !live_fabric;
  assign snapshot_flight = snapshot_busy && live_fabric;

  // A write merges with a request being sent, whose clear it joins, and
  // with one in flight. A clear cannot join a request in flight, since the
  // core may be reading it, so a write that brings the only clear is sent
  // after it.
  assign snapshot_merge = snapshot_start || (snapshot_flight && (!snapshot_clear || clear_hold));

  // A fabric reset keeps a request that the live core has, so the core
  // completes it once. Without the live flag the request takes the
  // acknowledge, which the core clears in reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      if (!live_fabric)
        snapshot_request <= snapshot_ack_fabric;
    end else if (snapshot_start) begin
      snapshot_request <= !snapshot_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && snapshot_start)
      clear_hold <= clear_wait || (snapshot_write && snapshot_clear);
  end

  // A request still unanswered when the live flag falls was lost in a
  // core reset, and is sent again once the flag is back.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_wait <= 1'b0;
      snapshot_sent <= 1'b0;
      clear_wait    <= 1'b0;
    end else begin
      snapshot_wait <= (snapshot_wait && !snapshot_start) || (snapshot_write && !snapshot_merge) || snapshot_lost;
      snapshot_sent <= snapshot_start || (snapshot_sent && snapshot_flight);
      clear_wait    <= (clear_wait && !snapshot_start) || (snapshot_write && snapshot_clear && !snapshot_merge);
    end
  end

  // Without the live flag the acknowledge may be cleared, so the toggles
  // say nothing then and the sent flag stands in for them.
  assign snapshot_pending = snapshot_wait || (live_fabric ? snapshot_busy : snapshot_sent);

  // BANK READS
  // A core reset leaves the snapshot bank as it stands. The fabric side
  // shows the bank as 0 from the time it sees the live flag fall until a
  // snapshot is sent again, and while a request is in flight, so no read
  // samples the bank while it changes.
  logic bank_cleared;

  always_ff @(posedge hclk) begin
    if (!live_fabric)
      bank_cleared <= 1'b1;
    else if (hresetn && snapshot_start)
      bank_cleared <= 1'b0;
  end

  assign bank_readable = live_fabric && !bank_cleared && !snapshot_flight;

  // CORE SIDE

  logic config_request_core;
  logic snapshot_request_core;

  rpe_sync #(.WIDTH(2)) u_sync_core (
    .clk (clk),
    .d   ({snapshot_request, config_request}),
    .q   ({snapshot_request_core, config_request_core})
  );

  // LIVE FLAG
  // Stays low for 32 cycles after a core reset, long enough for the fabric
  // side to see even the shortest reset and send the configuration again.
  logic [4:0] live_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
      core_live  <= 1'b0;
    end else if (!core_live) begin
      live_count <= live_count + 1'b1;
      if (live_count == 5'd31)
        core_live <= 1'b1;
    end
  end

  // CORE COPY
  // The acknowledge follows the request while the live flag is low, as the
  // snapshot's does, so the toggles are equal when the flag rises and the
  // core takes only a transfer that the fabric side sent to the live core.
  logic config_take;

  assign config_take = config_request_core != config_ack && core_live && !config_lock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!core_live)
        config_ack <= 1'b0;
      config_valid <= 1'b0;
    end else if (!core_live) begin
      config_ack <= config_request_core;
    end else if (config_take) begin
      config_ack   <= !config_ack;
      config_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take)
      core_config <= config_transfer;
  end

  // SNAPSHOT STROBE
  logic snapshot_due;
  logic snapshot_go;

  assign snapshot_due = snapshot_request_core != snapshot_ack;
  assign snapshot_go  = snapshot_due && !snapshot && run && core_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot    <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      snapshot    <= snapshot_go;
      error_clear <= snapshot_go && clear_hold;
    end
  end

  // The acknowledge holds in the first reset cycle, so the fabric side sees
  // the live flag fall before the acknowledge changes. It is then cleared,
  // and follows the request until the flag is set, so a core reset leaves
  // the toggles equal whatever their parity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!core_live)
        snapshot_ack <= 1'b0;
    end else if (!core_live) begin
      snapshot_ack <= snapshot_request_core;
    end else if (snapshot) begin
      snapshot_ack <= !snapshot_ack;
    end
  end

  assign core_pending = config_request_core != config_ack || snapshot_due;

endmodule
