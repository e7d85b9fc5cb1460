module mec_outstage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [447:0] out_data,
  input  logic [7:0]   out_valid,
  output logic [447:0] ddc_data,
  output logic [7:0]   ddc_valid
);

  logic [7:0] running;

  always_ff @(posedge clk) begin
    running <= {8{rst_n}};
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!running[channel]) begin
        ddc_data[56*channel +: 56] <= '0;
        ddc_valid[channel] <= 1'b0;
      end else begin
        ddc_data[56*channel +: 56] <= out_data[56*channel +: 56];
        ddc_valid[channel] <= out_valid[channel];
      end
    end
  end

endmodule
