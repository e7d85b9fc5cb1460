module mec_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] adc_data,
  input  logic [7:0]   adc_valid,
  output logic [383:0] smp_data,
  output logic [7:0]   smp_valid
);

  logic         running;
  logic [383:0] capture_data;
  logic [7:0]   capture_valid;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // stage 1 at the pins
  always_ff @(posedge clk) begin
    capture_data <= adc_data;
    capture_valid <= adc_valid & {8{running}};
  end

  // stage 2 at the tile edge
  always_ff @(posedge clk) begin
    smp_data <= capture_data;
    smp_valid <= capture_valid & {8{running}};
  end

endmodule
