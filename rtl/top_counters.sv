// Per-view hole and fill counters with their snapshot bank.
module top_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   count_hole,
  input  logic [7:0]   count_fill,
  input  logic         snapshot,
  input  logic         error,
  output logic [255:0] holes,          // view v in bits 32v+31:32v
  output logic [255:0] fills,
  output logic         snapshot_error
);

  logic [31:0] hole_count [8];
  logic [31:0] fill_count [8];

  // COUNTERS
  for (genvar view = 0; view < 8; view++) begin : g_view
    top_counter u_hole (
      .clk   (clk),
      .rst_n (rst_n),
      .count (count_hole[view]),
      .value (hole_count[view])
    );

    top_counter u_fill (
      .clk   (clk),
      .rst_n (rst_n),
      .count (count_fill[view]),
      .value (fill_count[view])
    );

    // SNAPSHOT BANK
    // A core reset leaves the bank and its error bit as they stand, so they
    // change only on a snapshot, while the fabric side shows them as 0.
    always_ff @(posedge clk) begin
      if (snapshot) begin
        holes[32*view +: 32] <= hole_count[view];
        fills[32*view +: 32] <= fill_count[view];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot)
      snapshot_error <= error;
  end

endmodule
