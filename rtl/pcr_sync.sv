// =============================================================================
// pcr_sync.sv    two-flop synchronizer
// =============================================================================

module pcr_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, because this flop pair synchronizes the reset ports themselves.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
