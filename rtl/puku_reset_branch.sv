// =============================================================================
// puku_reset_branch.sv  Retimed core reset for one distant unit
// =============================================================================

module puku_reset_branch (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage;

  // Asserted with its source and released one cycle later, so the release
  // is a register path across the die and not a chain of buffers.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // The source is ANDed in, so that the assertion reaches the unit as soon
  // as the source falls, even where the branch register was already clear.
  // Scan controls every reset from its pin.
  assign rst_n = test_mode ? rst_in_n : (stage && rst_in_n);

endmodule
