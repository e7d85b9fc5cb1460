module saturation_flags_properties #(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             running,
  input  logic             update,
  input  logic             step_valid,
  input  logic [5:0]       step_word,
  input  logic [1:0][11:0] coef_current,
  input  logic [1:0][14:0] step_base,
  input  logic [7:0]       write_tile,
  input  logic [7:0]       saturated
);

  // sum of the word in the second step stage, formed again here
  logic [1:0][15:0] sum;
  logic [1:0]       outside;
  logic [7:0]       qualifying;

  for (genvar group = 0; group < 2; group++) begin : g_sum
    assign sum[group] = 16'($signed(coef_current[group])) + 16'($signed(step_base[group]) >>> 1)
                        + 16'(step_base[group][0]);
    assign outside[group] = $signed(sum[group]) > 16'sd2047 || $signed(sum[group]) < -16'sd2048;
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    assign qualifying[channel] = running && update && step_valid && 32'(step_word[1:0]) < TAPS
                                 && step_word[5:4] == 2'(channel % 4) && outside[channel / 4];
  end

  // history, and the checks armed once a reset has ended
  logic [7:0] qualifying_before = '0;
  logic [7:0] qualifying_two_before = '0;
  logic [7:0] saturated_before;
  logic       reset_before = 1'b0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    qualifying_before <= qualifying;
    qualifying_two_before <= qualifying_before;
    saturated_before <= saturated;
    reset_before <= !running;
    if (reset_before && running) begin
      armed <= 1'b1;
    end
  end

  // the word's strobe in the next cycle, the flag in the one after, and no
  // other rise
  always_comb begin
    if (armed) begin
      assert ((write_tile & qualifying_before) == qualifying_before);
      assert ((saturated & qualifying_two_before) == qualifying_two_before);
      assert ((saturated & ~saturated_before & ~qualifying_two_before) == '0);
    end
  end

endmodule

bind mec_update saturation_flags_properties #(
  .TAPS(TAPS)
) u_saturation_flags (
  .clk         (clk),
  .running     (running),
  .update      (update),
  .step_valid  (step_valid),
  .step_word   (step_word),
  .coef_current(coef_current),
  .step_base   (step_base),
  .write_tile  (write_tile),
  .saturated   (saturated)
);
