// AHB-Lite register slave on the fabric clock.
module top_ahb (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic [139:0] config_registers,  // scales in 139:12, zero plane in 11:0
  output logic         config_write,
  output logic         snapshot_write,
  output logic         snapshot_clear,
  input  logic         config_pending,
  input  logic         snapshot_pending,
  input  logic         core_live,         // live flag after the hclk synchronizer
  input  logic         bank_readable,
  input  logic [255:0] holes,
  input  logic [255:0] fills,
  input  logic         snapshot_error
);

  localparam logic [31:0] ID_VALUE = 32'h5250_4531;

  localparam logic [9:0] INDEX_ID         = 10'h000;
  localparam logic [9:0] INDEX_STATUS     = 10'h001;
  localparam logic [9:0] INDEX_SNAPSHOT   = 10'h002;
  localparam logic [9:0] INDEX_ZERO_PLANE = 10'h004;

  // ADDRESS PHASE
  logic       take;
  logic       write_q;
  logic [9:0] write_index;

  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn)
      write_q <= 1'b0;
    else
      write_q <= take && ahb_hwrite;
  end

  always_ff @(posedge hclk) begin
    if (take && ahb_hwrite)
      write_index <= ahb_haddr[11:2];
  end

  // DATA PHASE WRITES
  logic       zero_plane_write;
  logic [7:0] scale_write;

  assign zero_plane_write = write_q && write_index == INDEX_ZERO_PLANE;
  assign snapshot_write   = write_q && write_index == INDEX_SNAPSHOT && ahb_hwdata[0];
  assign snapshot_clear   = ahb_hwdata[1];

  for (genvar view = 0; view < 8; view++) begin : g_scale_write
    assign scale_write[view] = write_q && write_index == 10'h008 + 10'(view);
  end

  assign config_write = zero_plane_write || scale_write != 8'd0;

  // CONFIGURATION REGISTERS
  // The read mux takes the values after this cycle's write, which gives a
  // read in the data phase of a write to the same register its new value.
  logic [11:0]  zero_plane;
  logic [11:0]  zero_plane_next;
  logic [127:0] scale;
  logic [127:0] scale_next;

  assign zero_plane_next = zero_plane_write ? ahb_hwdata[11:0] : zero_plane;

  for (genvar view = 0; view < 8; view++) begin : g_scale_next
    assign scale_next[16*view +: 16] = scale_write[view] ? ahb_hwdata[15:0] : scale[16*view +: 16];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      zero_plane <= 12'h800;
      scale      <= '0;
    end else begin
      zero_plane <= zero_plane_next;
      scale      <= scale_next;
    end
  end

  assign config_registers = {scale, zero_plane};

  // READ MUX
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic [3:0]  status;
  logic [2:0]  counter_view;

  assign read_index   = ahb_haddr[11:2];
  assign counter_view = read_index[3:1];
  assign status       = {core_live,
                         snapshot_error && bank_readable,
                         snapshot_pending || snapshot_write,
                         config_pending || config_write};

  always_comb begin
    read_value = '0;
    if (read_index == INDEX_ID)
      read_value = ID_VALUE;
    if (read_index == INDEX_STATUS)
      read_value = {28'd0, status};
    if (read_index == INDEX_ZERO_PLANE)
      read_value = {20'd0, zero_plane_next};
    if (read_index[9:3] == 7'h01)
      read_value = {16'd0, scale_next[16*read_index[2:0] +: 16]};
    if (read_index[9:4] == 6'h04 && bank_readable)
      read_value = read_index[0] ? fills[32*counter_view +: 32] : holes[32*counter_view +: 32];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      ahb_hrdata <= '0;
    else if (take && !ahb_hwrite)
      ahb_hrdata <= read_value;
  end

  // Every transfer completes at once with an OKAY response.
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
