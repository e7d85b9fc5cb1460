module coef_reset_check #(
  parameter int MINIMUM_RESET = 8
) (
  input  logic        rst_n,
  input  logic        write_launch,
  input  logic        commit_launch,
  input  logic [3:0]  address_launch,
  input  logic [11:0] data_launch
);

  localparam int TAPS = mec_pkg::TAPS;

  localparam int POWER_ON_RESET = 8;

  (* gclk *) logic formal_clock;
  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // pin changes between clk edges, low for its minimum length once asserted
  logic [3:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 4'hf) begin
      low_cycles <= low_cycles + 4'd1;
    end
    if (rst_n && low_cycles >= POWER_ON_RESET) begin
      started <= 1'b1;
    end
  end

  initial begin
    assume (!rst_n);
  end

  always_ff @(posedge formal_clock) begin
    if (!$fell(clk)) begin
      assume ($stable({rst_n, write_launch, commit_launch, address_launch, data_launch}));
    end
    if (low_cycles != 0 && low_cycles < (started ? MINIMUM_RESET : POWER_ON_RESET)) begin
      assume (!rst_n);
    end
  end

  // reset tree of the top
  logic reset_sync_n;
  logic reset_root_n;
  logic reset_tile_n;
  logic reset_update_n;

  mec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n_sync (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_root_n <= reset_sync_n;
  end

  always_ff @(posedge clk) begin
    reset_tile_n <= reset_root_n;
    reset_update_n <= reset_root_n;
  end

  // strobe and bus registers of the update unit, with any values at their inputs
  logic        running;
  logic        coef_wr_launch;
  logic        coef_commit_launch;
  logic [3:0]  coef_addr_launch;
  logic [11:0] coef_data_launch;
  logic        coef_wr;
  logic        coef_commit;
  logic [3:0]  coef_addr;
  logic [11:0] coef_data;

  always_ff @(posedge clk) begin
    running <= reset_update_n;
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      coef_wr_launch <= 1'b0;
      coef_commit_launch <= 1'b0;
      coef_addr_launch <= '0;
      coef_data_launch <= '0;
      coef_wr <= 1'b0;
      coef_commit <= 1'b0;
      coef_addr <= '0;
      coef_data <= '0;
    end else begin
      coef_wr_launch <= write_launch;
      coef_commit_launch <= commit_launch;
      coef_addr_launch <= address_launch;
      coef_data_launch <= data_launch;
      coef_wr <= coef_wr_launch;
      coef_commit <= coef_commit_launch;
      coef_addr <= coef_addr_launch;
      coef_data <= coef_data_launch;
    end
  end

  // the coefficient unit and its mutant, which the proof script makes from a second copy
  logic [3:0][TAPS-1:0][5:0] real_one;
  logic [3:0][TAPS-1:0][5:0] real_two;
  logic [3:0][TAPS-1:0][5:0] real_negative;
  logic [3:0][12:0]          real_sum;
  logic [3:0][TAPS-1:0][5:0] mutant_one;
  logic [3:0][TAPS-1:0][5:0] mutant_two;
  logic [3:0][TAPS-1:0][5:0] mutant_negative;
  logic [3:0][12:0]          mutant_sum;

  mec_coef_regs u_real (
    .clk           (clk),
    .rst_n         (reset_tile_n),
    .scan_en       (1'b0),
    .coef_wr       (coef_wr),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit),
    .booth_one     (real_one),
    .booth_two     (real_two),
    .booth_negative(real_negative),
    .negative_sum  (real_sum)
  );

  mec_coef_regs u_mutant (
    .clk           (clk),
    .rst_n         (reset_tile_n),
    .scan_en       (1'b0),
    .coef_wr       (coef_wr),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit),
    .booth_one     (mutant_one),
    .booth_two     (mutant_two),
    .booth_negative(mutant_negative),
    .negative_sum  (mutant_sum)
  );

  always_ff @(posedge formal_clock) begin
    if (started) begin
      assert ({real_one, real_two, real_negative, real_sum} == {mutant_one, mutant_two, mutant_negative, mutant_sum});
    end
  end

endmodule
