module mec_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] chain [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        chain[stage] <= RESET_VALUE;
      end
    end else begin
      chain[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        chain[stage] <= chain[stage-1];
      end
    end
  end

`ifdef MEC_SYNC_JITTER
  // simulation only: a first stage that resolves late shows a change one cycle
  // later, which ideal flops never do; the bench draws each such cycle
  logic [WIDTH-1:0] arriving;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] late;

  if (STAGES > 1) begin : g_arriving
    assign arriving = chain[STAGES-2];
  end else begin : g_arriving_input
    assign arriving = d;
  end

  always_ff @(posedge clk) begin
    previous <= chain[STAGES-1];
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      late[bit_index] <= rst_n && arriving[bit_index] != chain[STAGES-1][bit_index] && mec_tb_pkg::sync_late();
    end
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_output
    assign q[bit_index] = late[bit_index] ? previous[bit_index] : chain[STAGES-1][bit_index];
  end
`else
  assign q = chain[STAGES-1];
`endif

endmodule
