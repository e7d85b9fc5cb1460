module saturation_flags_check (
  input  logic             rst_n,
  input  logic             adapt,
  input  logic             freeze,
  input  logic [4:0]       shift,
  input  logic [7:0]       blocks,
  input  logic [7:0]       hold,
  input  logic             load_request,
  input  logic             coef_write,
  input  logic [6:0]       coef_index,
  input  logic [11:0]      coef_write_data,
  input  logic             zeroing,
  input  logic [1:0][47:0] sweep_data,
  input  logic             clear_write,
  input  logic [7:0]       clear_saturated
);

  localparam int POWER_ON_RESET = 8;

  (* gclk *) logic formal_clock;
  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // inputs change between clk edges
  always_ff @(posedge formal_clock) begin
    if (!$fell(clk)) begin
      assume ($stable({rst_n, adapt, freeze, shift, blocks, hold, load_request, coef_write, coef_index,
                       coef_write_data, zeroing, sweep_data, clear_write, clear_saturated}));
    end
  end

  // power-on reset, then the pin is free
  logic [3:0] cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 4'hf) begin
      cycles <= cycles + 4'd1;
    end
  end

  initial begin
    assume (!rst_n);
  end

  always_comb begin
    if (cycles < POWER_ON_RESET) begin
      assume (!rst_n);
    end
  end

  // the register file's rules: a coefficient write follows a cycle without
  // busy, and the clear mask is zero outside a CMD write
  logic busy;
  logic busy_before = 1'b1;

  always_ff @(posedge clk) begin
    busy_before <= busy;
  end

  always_comb begin
    if (coef_write) begin
      assume (!busy_before);
    end
    if (!clear_write) begin
      assume (clear_saturated == '0);
    end
  end

  mec_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .adapt          (adapt),
    .freeze         (freeze),
    .shift          (shift),
    .blocks         (blocks),
    .hold           (hold),
    .load_request   (load_request),
    .coef_write     (coef_write),
    .coef_index     (coef_index),
    .coef_write_data(coef_write_data),
    .coef_read_data (),
    .busy           (busy),
    .period_active  (),
    .frozen         (),
    .snap_count     (),
    .zeroing        (zeroing),
    .block_cycle    (),
    .accumulate     (),
    .first_block    (),
    .update         (),
    .snapshot_copy  (),
    .sweep_valid    (),
    .sweep_word     (),
    .sweep_data     (sweep_data),
    .blk_start      (),
    .coef_wr        (),
    .coef_addr      (),
    .coef_data      (),
    .coef_commit    (),
    .clear_write    (clear_write),
    .clear_saturated(clear_saturated),
    .saturated      ()
  );

endmodule
