// =============================================================================
// pcr_sram_parity.sv    scan observation of SRAM input pins
// =============================================================================

// Kept as its own level, so that the layout stages and the observation check
// find the taps by instance name.
(* keep_hierarchy *)
module pcr_sram_parity #(
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pins,
  output logic             parity_q
);

  (* keep *)
  logic parity;

  // The register has no functional reader. Scan capture loads the parity of
  // the nets at the macro pins and the chain that it is stitched into shifts
  // it out, so a stuck-at on any of those nets flips an unloaded bit.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      parity <= 1'b0;
    else
      parity <= ^pins;

  assign parity_q = parity;

endmodule
