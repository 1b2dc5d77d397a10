// Source intake and the slot scheduler for fill, drain and configuration steps.
module top_input #(
  parameter int CREDITS    = 32,
  parameter int CLEAR_WAIT = 288
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,         // synchronized reset, a cycle ahead of rst_n
  input  logic         ready_rst_n,     // a copy of rst_n for src_ready

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [47:0]  src_data,

  input  logic         config_valid,
  input  logic [139:0] core_config,     // scales in 139:12, zero plane in 11:0
  output logic         config_lock,

  input  logic         clock_enabled,   // root gates pass the next edge
  input  logic         run,
  output logic         clearing,
  output logic         busy,
  output logic         launched,

  input  logic         credit_return,
  input  logic         error_clear,
  output logic         error,

  output logic         bc_fill,
  output logic         bc_drain,
  output logic         bc_cfg,
  output logic [47:0]  bc_data
);

  localparam int CREDIT_BITS = 7;
  localparam int CLEAR_BITS  = 9;

  // CLEAR WAIT AFTER RESET
  logic [CLEAR_BITS-1:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clearing    <= 1'b1;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == CLEAR_BITS'(CLEAR_WAIT - 1))
        clearing <= 1'b0;
    end
  end

  // SOURCE BUFFER
  logic [45:0] entry_data [2];
  logic [1:0]  entry_count;
  logic        write_pointer;
  logic        read_pointer;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic        pad_active;

  assign push       = src_valid && ready_q;
  assign count_next = entry_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      entry_count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      ready_q <= count_next != 2'd2 && !clearing && config_valid && !pad_active;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry_data[write_pointer] <= src_data[45:0];
  end

  // Ready drops in the cycle the core enters reset, and stays low in the
  // cycle before the registers reset even when reset_n is high again after
  // a pulse of one cycle.
  assign src_ready = ready_q && reset_n && ready_rst_n;

  // HEAD PIXEL
  logic [45:0] head;
  logic        head_valid;
  logic        head_frame_start;
  logic        head_frame_end;
  logic        head_row_start;
  logic        head_row_end;

  assign head             = entry_data[read_pointer];
  assign head_valid       = entry_count != 2'd0;
  assign head_frame_start = head[42];
  assign head_frame_end   = head[43];
  assign head_row_start   = head[44];
  assign head_row_end     = head[45];

  // SLOT PHASE
  // The phase only advances on edges that the root gates pass, so commands
  // stay an even number of gated edges apart across an idle stretch.
  logic slot_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_phase <= 1'b0;
    else if (clock_enabled)
      slot_phase <= !slot_phase;
  end

  // SCHEDULER STATE
  logic [9:0]             fill_position;
  logic [9:0]             drain_position;
  logic [1:0]             full_tiles;
  logic                   in_sync;
  logic                   frame_open;
  logic [2:0]             config_count;
  logic [CREDIT_BITS-1:0] credits;

  // POSITION CHECKS
  logic position_first;
  logic position_last;
  logic column_first;
  logic column_last;

  assign position_first = fill_position == 10'd0;
  assign position_last  = fill_position == 10'd1023;
  assign column_first   = fill_position[7:0] == 8'd0;
  assign column_last    = fill_position[7:0] == 8'd255;

  // SLOT DECISION
  logic issue;
  logic fill_free;
  logic restart;
  logic padding;
  logic starting;
  logic discard;
  logic send_config;
  logic fill_pixel;
  logic fill_pad;
  logic credit_ok;
  logic drain;
  logic fill_done;
  logic drain_done;
  logic flag_error;

  assign issue       = slot_phase && run && !clearing;
  assign fill_free   = full_tiles != 2'd2;
  assign restart     = frame_open && head_valid && head_frame_start && !position_first;
  assign padding     = pad_active || restart;
  assign starting    = head_valid && !frame_open && (in_sync || head_frame_start);
  assign discard     = head_valid && !in_sync && !head_frame_start;
  assign send_config = starting && config_count != 3'd5 && config_valid;
  assign fill_pixel  = head_valid && fill_free && !padding
                       && (frame_open || (starting && config_count == 3'd5));
  assign fill_pad    = padding && fill_free;
  assign credit_ok   = credits >= CREDIT_BITS'(2) || (credits == CREDIT_BITS'(1) && credit_return);
  assign drain       = full_tiles != 2'd0 && credit_ok;
  assign fill_done   = issue && (fill_pixel || fill_pad) && position_last;
  assign drain_done  = issue && drain && drain_position == 10'd1023;

  assign pop = issue && (fill_pixel || discard);

  // Flags checked against the position of a filled pixel.
  assign flag_error = (starting && !head_frame_start)
                      || (frame_open && head_frame_start)
                      || (head_row_start != column_first)
                      || (head_row_end != column_last)
                      || (head_frame_end && !position_last);

  // COMMAND DATA
  logic [31:0] config_payload;
  logic [47:0] fill_data;
  logic [47:0] pad_data;
  logic [47:0] config_data;

  always_comb begin
    case (config_count)
      3'd0:    config_payload = core_config[43:12];
      3'd1:    config_payload = core_config[75:44];
      3'd2:    config_payload = core_config[107:76];
      3'd3:    config_payload = core_config[139:108];
      default: config_payload = {20'd0, core_config[11:0]};
    endcase
  end

  assign fill_data   = {4'd0, head_frame_end && position_last, starting, head[41:0]};
  assign pad_data    = {1'b0, 1'b1, 2'd0, position_last, 43'd0};
  assign config_data = {12'd0, 1'b0, config_count, config_payload};

  // LAUNCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_fill  <= 1'b0;
      bc_drain <= 1'b0;
      bc_cfg   <= 1'b0;
    end else begin
      bc_fill  <= issue && (fill_pixel || fill_pad);
      bc_drain <= issue && drain;
      bc_cfg   <= issue && send_config;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && fill_pixel)
      bc_data <= fill_data;
    else if (issue && fill_pad)
      bc_data <= pad_data;
    else if (issue && send_config)
      bc_data <= config_data;
  end

  // TILE AND FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_position  <= '0;
      drain_position <= '0;
      full_tiles     <= '0;
      in_sync        <= 1'b0;
      frame_open     <= 1'b0;
      pad_active     <= 1'b0;
      config_count   <= '0;
    end else if (issue) begin
      if (fill_pixel || fill_pad)
        fill_position <= fill_position + 1'b1;
      if (drain)
        drain_position <= drain_position + 1'b1;
      full_tiles <= full_tiles + {1'b0, fill_done} - {1'b0, drain_done};

      if (send_config) begin
        config_count <= config_count + 1'b1;
        in_sync      <= 1'b1;
      end

      if (fill_pixel && starting) begin
        frame_open   <= 1'b1;
        config_count <= '0;
      end

      if (fill_pad && position_last) begin
        pad_active <= 1'b0;
        frame_open <= 1'b0;
      end else if (restart || (fill_pixel && head_frame_end && !position_last)) begin
        pad_active <= 1'b1;
      end else if (fill_pixel && head_frame_end) begin
        frame_open <= 1'b0;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(CREDITS);
    else
      credits <= credits + {{(CREDIT_BITS-1){1'b0}}, credit_return}
                 - {{(CREDIT_BITS-2){1'b0}}, issue && drain, 1'b0};
  end

  // STICKY ERROR
  logic error_event;

  assign error_event = issue && (restart || (fill_pixel && flag_error));

  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= 1'b0;
    else
      error <= (error && !error_clear) || error_event;
  end

  // STATUS FOR CLOCKING AND CONFIGURATION
  assign busy     = head_valid || pad_active || full_tiles != 2'd0;
  assign launched = bc_fill || bc_drain || bc_cfg;

  // The core copy may change only on an edge that cannot load a
  // configuration word, and never between the first and last word.
  assign config_lock = slot_phase || (config_count != 3'd0 && config_count != 3'd5);

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(bc_fill && bc_cfg));
      assert (credits <= CREDIT_BITS'(CREDITS));
      assert (!(issue && drain && full_tiles == 2'd0));
    end
  end

endmodule
