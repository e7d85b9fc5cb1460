module mec_tile
  import mec_pkg::TAPS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [47:0] smp_data,
  input  logic smp_valid,
  input  logic coef_wr,
  input  logic [3:0] coef_addr,
  input  logic [11:0] coef_data,
  input  logic coef_commit,
  input  logic blk_start,
  output logic [55:0] out_data,
  output logic out_valid,
  output logic [23:0] psum_data,
  output logic [4:0] psum_addr,
  output logic psum_valid,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic reset_n_q;
  logic valid_q;
  logic [3:0][11:0] sample_q;
  logic [3:0][TAPS-1:0][11:0] operand;
  logic [3:0][TAPS-1:0][5:0] booth_one;
  logic [3:0][TAPS-1:0][5:0] booth_two;
  logic [3:0][TAPS-1:0][5:0] booth_negative;
  logic [3:0][12:0] negative_sum;
  logic [3:0][13:0] corrected;
  logic corrected_valid;
  logic [3:0] unused_scan_in;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= smp_data;
  end

  // one copy of the samples and their history for each tap, so no sample
  // flop drives more than one tap's booth rows
  for (genvar tap = 1; tap <= TAPS; tap++) begin : taps
    for (genvar phase = 0; phase < 4; phase++) begin : phases
      logic [11:0] copy_q;

      if (phase >= tap) begin : current
        always_ff @(posedge clk) begin
          copy_q <= smp_data[12*(phase-tap)+:12];
        end
      end else begin : previous
        logic reset_n_copy_q;
        logic valid_copy_q;

        always_ff @(posedge clk) begin
          reset_n_copy_q <= rst_n;
        end

        always_ff @(posedge clk) begin
          if (!reset_n_q) begin
            valid_copy_q <= 1'b0;
          end else begin
            valid_copy_q <= smp_valid;
          end
        end

        // history of the last valid cycle, zero after reset
        always_ff @(posedge clk) begin
          if (!reset_n_copy_q) begin
            copy_q <= '0;
          end else if (valid_copy_q) begin
            copy_q <= sample_q[4+phase-tap];
          end
        end
      end

      assign operand[phase][tap-1] = copy_q;
    end
  end

  mec_coef_regs #(
    .TAPS(TAPS)
  ) coefficients (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .coef_wr       (coef_wr),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit),
    .booth_one     (booth_one),
    .booth_two     (booth_two),
    .booth_negative(booth_negative),
    .negative_sum  (negative_sum)
  );

  mec_correct #(
    .TAPS(TAPS)
  ) correction (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid          (valid_q),
    .sample         (sample_q),
    .operand        (operand),
    .booth_one      (booth_one),
    .booth_two      (booth_two),
    .booth_negative (booth_negative),
    .negative_sum   (negative_sum),
    .corrected      (corrected),
    .corrected_valid(corrected_valid)
  );

  mec_estimator #(
    .TAPS(TAPS)
  ) estimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .blk_start   (blk_start),
    .sample      (sample_q),
    .sample_valid(valid_q),
    .corrected   (corrected),
    .psum_data   (psum_data),
    .psum_addr   (psum_addr),
    .psum_valid  (psum_valid)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= corrected_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= corrected;
  end

  // chains exist only after the flow has stitched them
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

endmodule
