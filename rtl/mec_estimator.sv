module mec_estimator #(
  parameter int TAPS = mec_pkg::TAPS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic blk_start,
  input  logic [3:0][11:0] sample,
  input  logic sample_valid,
  input  logic [3:0][13:0] corrected,
  output logic [23:0] psum_data,
  output logic [4:0] psum_addr,
  output logic psum_valid
);

  localparam int SUMS = 4 * (TAPS + 1);
  localparam int SLOTS = 4 * SUMS;

  logic valid_reset_n_q;
  logic block_reset_n_q;
  logic [3:0][7:0] regressor;
  logic [3:0][7:0] regressor4_q;
  logic [3:0][7:0] regressor5_q;
  logic [3:0][7:0] regressor6_q;
  logic [2:0] valid4_q;
  logic valid5_q;
  logic residual_valid_q;
  logic [7:0] history_q [4-TAPS:3];
  logic [23:0] hold [SUMS];
  logic block3_q;
  logic block4_q;
  logic block5_q;
  logic block6_q;
  logic [SUMS-1:0] block7_q;
  logic launch_q;
  logic start_q;
  logic active_q;
  logic [1:0] data_active_q;
  logic active_next;
  logic [6:0] slot_q;
  logic shift;

  always_ff @(posedge clk) begin
    valid_reset_n_q <= rst_n;
    block_reset_n_q <= rst_n;
  end

  // regressor, x[11:4] truncated toward zero
  for (genvar phase = 0; phase < 4; phase++) begin : regressors
    assign regressor[phase] = sample[phase][11:4] + 8'(sample[phase][11] && sample[phase][3:0] != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!valid_reset_n_q) begin
      valid4_q <= '0;
      valid5_q <= 1'b0;
      residual_valid_q <= 1'b0;
    end else begin
      valid4_q <= {3{sample_valid}};
      valid5_q <= valid4_q[0];
      residual_valid_q <= valid5_q;
    end
  end

  // the regressor of an invalid cycle is zero, so its power adds nothing
  always_ff @(posedge clk) begin
    regressor4_q <= regressor;
    regressor5_q[1:0] <= valid4_q[1] ? regressor4_q[1:0] : '0;
    regressor5_q[3:2] <= valid4_q[2] ? regressor4_q[3:2] : '0;
    regressor6_q <= regressor5_q;
  end

  // regressor history, advanced on valid cycles only
  for (genvar phase = 4 - TAPS; phase < 4; phase++) begin : histories
    logic reset_n_q;
    logic valid_q;

    always_ff @(posedge clk) begin
      reset_n_q <= rst_n;
    end

    always_ff @(posedge clk) begin
      if (!valid_reset_n_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid5_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        history_q[phase] <= '0;
      end else if (valid_q) begin
        history_q[phase] <= regressor6_q[phase];
      end
    end
  end

  // block strobe, replicated down to the sums; the sums restart six edges
  // after the strobe, and the first partial sum leaves two edges later
  always_ff @(posedge clk) begin
    if (!block_reset_n_q) begin
      block3_q <= 1'b0;
      block4_q <= 1'b0;
      block5_q <= 1'b0;
      block6_q <= 1'b0;
      block7_q <= '0;
      launch_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      block3_q <= blk_start;
      block4_q <= block3_q;
      block5_q <= block4_q;
      block6_q <= block5_q;
      block7_q <= {SUMS{block6_q}};
      launch_q <= block7_q[0];
      start_q <= launch_q;
    end
  end

  for (genvar phase = 0; phase < 4; phase++) begin : phases
    for (genvar slot = 0; slot <= TAPS; slot++) begin : slots
      localparam int INDEX = (TAPS + 1) * phase + slot;
      // a power sum reaches at most 128^2 x 256 = 2^22
      localparam int BITS = (slot == TAPS) ? 23 : 24;
      logic [BITS-1:0] addend;
      logic [BITS-1:0] base;
      logic [BITS-1:0] total_q;
      logic [1:0] restart_q;
      logic [3:0] load_q;
      logic [23:0] loaded;
      logic [23:0] shifted;
      logic [23:0] hold_q;
      logic hold_enable;
      logic hold_clk;

      if (slot == TAPS) begin : power
        logic [7:0] regressor_q;
        logic [14:0] product_q;

        always_ff @(posedge clk) begin
          regressor_q <= regressor6_q[phase];
        end

        always_ff @(posedge clk) begin
          product_q <= 15'(signed'(regressor_q) * signed'(regressor_q));
        end

        assign addend = 23'(product_q);
      end else begin : correlation
        logic signed [8:0] residual_q;
        logic signed [7:0] regressor_q;
        logic signed [15:0] product_q;

        // the residual is zero on an invalid cycle, so the product is too
        always_ff @(posedge clk) begin
          residual_q <= {corrected[phase][13:6], residual_valid_q};
        end

        if (phase > slot) begin : current
          always_ff @(posedge clk) begin
            regressor_q <= regressor6_q[phase-slot-1];
          end
        end else begin : previous
          always_ff @(posedge clk) begin
            regressor_q <= history_q[3+phase-slot];
          end
        end

        always_ff @(posedge clk) begin
          product_q <= residual_q * regressor_q;
        end

        assign addend = 24'(product_q);
      end

      // restart copies clear twelve bits of the sum each, load copies load
      // six bits of the holding register each; both stay set during reset,
      // so sum and holding register clear once the products have flushed,
      // which takes six cycles of reset
      always_ff @(posedge clk) begin
        restart_q <= {2{block7_q[INDEX] || !rst_n}};
        load_q <= {4{block7_q[INDEX] || !rst_n}};
      end

      // block sum
      assign base[11:0] = restart_q[0] ? '0 : total_q[11:0];
      assign base[BITS-1:12] = restart_q[1] ? '0 : total_q[BITS-1:12];

      always_ff @(posedge clk) begin
        total_q <= base + addend;
      end

      assign loaded = 24'(total_q);

      if (INDEX == SUMS - 1) begin : last
        assign shifted = '0;
      end else begin : inner
        assign shifted = hold[INDEX+1];
      end

      for (genvar part = 0; part < 4; part++) begin : parts
        always_ff @(posedge hold_clk) begin
          if (load_q[part]) begin
            hold_q[6*part+:6] <= loaded[6*part+:6];
          end else begin
            hold_q[6*part+:6] <= shifted[6*part+:6];
          end
        end
      end

      // holding register
      assign hold_enable = load_q[0] || shift;

      mec_clock_gate hold_gate (
        .clk        (clk),
        .enable     (hold_enable),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
      );

      assign hold[INDEX] = hold_q;
    end
  end

  // emission, four cycles for each partial sum
  assign shift = active_q && slot_q[1:0] == 2'd3;
  assign active_next = start_q || (active_q && slot_q != 7'(SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!block_reset_n_q) begin
      active_q <= 1'b0;
      data_active_q <= '0;
      psum_valid <= 1'b0;
    end else begin
      active_q <= active_next;
      data_active_q <= {2{active_next}};
      psum_valid <= active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      slot_q <= '0;
    end else if (active_q) begin
      slot_q <= slot_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active_q) begin
      psum_addr <= slot_q[6:2];
    end else begin
      psum_addr <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_active_q[0]) begin
      psum_data[11:0] <= hold[0][11:0];
    end else begin
      psum_data[11:0] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_active_q[1]) begin
      psum_data[23:12] <= hold[0][23:12];
    end else begin
      psum_data[23:12] <= '0;
    end
  end

endmodule
