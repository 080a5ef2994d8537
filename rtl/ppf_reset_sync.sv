// Reset synchronizer

module ppf_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic sync;

  // Synchronize both edges of the pin; no flop here has a reset of its own
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    sync <= meta;
  end

  assign rst = test_mode ? !rst_n_pin : !sync;

endmodule
