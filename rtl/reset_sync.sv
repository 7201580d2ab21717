// Reset synchroniser: asynchronous assertion, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // These are the only flops with an asynchronous reset; synthesis maps them
  // to DFFASRHQNx1, and the scan flow leaves them out of the chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
