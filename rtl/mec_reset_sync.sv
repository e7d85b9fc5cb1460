module mec_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // assertion and release both take two edges, because the kit's flops
  // have no asynchronous clear
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_n_async;
    second <= first;
  end

  assign rst_n_sync = second;

endmodule
