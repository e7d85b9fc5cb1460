module mec_coef_regs #(
  parameter int TAPS = mec_pkg::TAPS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic coef_wr,
  input  logic [3:0] coef_addr,
  input  logic [11:0] coef_data,
  input  logic coef_commit,
  output logic [3:0][TAPS-1:0][5:0] booth_one,
  output logic [3:0][TAPS-1:0][5:0] booth_two,
  output logic [3:0][TAPS-1:0][5:0] booth_negative,
  output logic [3:0][12:0] negative_sum
);

  function automatic logic [12:0] pattern_sum(logic [TAPS-1:0][11:0] patterns);
    logic [12:0] total;
    total = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      total = total + 13'(patterns[tap]);
    end
    return total;
  endfunction

  logic control_reset_n_q;
  logic write_q;
  logic [3:0] address_q;
  logic [11:0] data_q;
  logic commit_q;
  logic [3:0][TAPS-1:0][11:0] negative_pattern;

  always_ff @(posedge clk) begin
    control_reset_n_q <= rst_n;
  end

  // bus and strobe capture
  always_ff @(posedge clk) begin
    if (!control_reset_n_q) begin
      write_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      write_q <= coef_wr;
      commit_q <= coef_commit;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= coef_addr;
    data_q <= coef_data;
  end

  for (genvar phase = 0; phase < 4; phase++) begin : phases
    logic open_q;
    logic sum_clk;
    logic [12:0] sum_q;

    for (genvar tap = 0; tap < TAPS; tap++) begin : taps
      logic shadow_reset_n_q;
      logic shadow_enable;
      logic shadow_clk;
      logic active_clk;
      logic [11:0] shadow_q;
      logic [5:0] one_q;
      logic [5:0] two_q;
      logic [5:0] negative_q;
      logic [12:0] extended;
      logic [5:0] one;
      logic [5:0] two;
      logic [5:0] negative;

      always_ff @(posedge clk) begin
        shadow_reset_n_q <= rst_n;
      end

      // shadow register
      assign shadow_enable = (write_q && address_q == 4'(4 * phase + tap)) || !shadow_reset_n_q;

      mec_clock_gate shadow_gate (
        .clk        (clk),
        .enable     (shadow_enable),
        .test_enable(scan_en),
        .gated_clk  (shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        if (!shadow_reset_n_q) begin
          shadow_q <= '0;
        end else begin
          shadow_q <= data_q;
        end
      end

      // recode the negated coefficient into radix-4 booth digits
      assign extended = {shadow_q, 1'b0};

      for (genvar digit = 0; digit < 6; digit++) begin : digits
        logic high;
        logic middle;
        logic low;
        assign high = extended[2*digit+2];
        assign middle = extended[2*digit+1];
        assign low = extended[2*digit];
        assign one[digit] = middle ^ low;
        assign two[digit] = (high && !middle && !low) || (!high && middle && low);
        assign negative[digit] = !high && (middle || low);
        assign negative_pattern[phase][tap][2*digit] = negative[digit];
        assign negative_pattern[phase][tap][2*digit+1] = 1'b0;
      end

      // active register
      mec_clock_gate active_gate (
        .clk        (clk),
        .enable     (open_q),
        .test_enable(scan_en),
        .gated_clk  (active_clk)
      );

      always_ff @(posedge active_clk) begin
        one_q <= one;
        two_q <= two;
        negative_q <= negative;
      end

      assign booth_one[phase][tap] = one_q;
      assign booth_two[phase][tap] = two_q;
      assign booth_negative[phase][tap] = negative_q;
    end

    // one commit copy per phase drives only gate enables; it is also set
    // during reset, and the active registers then load the recoded shadow
    // zeros from the second cycle of reset
    always_ff @(posedge clk) begin
      open_q <= commit_q || !rst_n;
    end

    // sum of the +1 terms that complete each negated booth row
    mec_clock_gate sum_gate (
      .clk        (clk),
      .enable     (open_q),
      .test_enable(scan_en),
      .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= pattern_sum(negative_pattern[phase]);
    end

    assign negative_sum[phase] = sum_q;
  end

endmodule
