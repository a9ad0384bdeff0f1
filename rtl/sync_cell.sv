// ======================================================================
// sync_cell.sv
// Two-flop synchronizer for one bit
// ======================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;

  // Neither flop has a reset, so a reset of the receiving domain cannot
  // disturb the value in flight.
  always_ff @(posedge clk) begin
    sync_first  <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
