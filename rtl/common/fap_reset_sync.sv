// Reset synchronizer: asynchronous assertion, release on the third edge of clk.
module fap_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  (* async_reg = "true" *) logic [2:0] stages;

  // keep: synchronizers with the same clock and input are separate on purpose, each next to the flops it
  // releases, and synthesis would otherwise merge them into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) stages <= '0;
    else           stages <= {stages[1:0], 1'b1};
  end

  assign rst_n_out = stages[2];

endmodule
