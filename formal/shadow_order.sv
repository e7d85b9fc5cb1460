module shadow_order_check #(
  parameter int TILE = 3,
  parameter logic [3:0] KEY = 4'd12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adapt,
  input  logic             freeze,
  input  logic [4:0]       shift,
  input  logic [7:0]       blocks,
  input  logic             load_request,
  input  logic             coef_write,
  input  logic [6:0]       coef_index,
  input  logic [11:0]      coef_write_data,
  input  logic             zeroing,
  input  logic [1:0][47:0] sweep_data
);

  // the pin is held low for its minimum length, from power-on too
  logic [3:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 4'hf) begin
      low_cycles <= low_cycles + 4'd1;
    end
    if (rst_n && low_cycles >= 8) begin
      started <= 1'b1;
    end
  end

  initial begin
    assume (!rst_n);
  end

  always_comb begin
    if (low_cycles != 0 && low_cycles < 8) begin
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

  // update unit
  logic [7:0]       coef_wr;
  logic [1:0][3:0]  coef_addr;
  logic [1:0][11:0] coef_data;
  logic [7:0]       coef_commit;

  mec_update u_update (
    .clk            (clk),
    .rst_n          (reset_update_n),
    .scan_en        (1'b0),
    .adapt          (adapt),
    .freeze         (freeze),
    .shift          (shift),
    .blocks         (blocks),
    .load_request   (load_request),
    .coef_write     (coef_write),
    .coef_index     (coef_index),
    .coef_write_data(coef_write_data),
    .coef_read_data (),
    .busy           (),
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
    .coef_wr        (coef_wr),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_commit    (coef_commit)
  );

  // a shadow register that loads on its address alone, as the mutant does, holds another
  // tile's word while the last word on the bus with that address was not its own
  logic shadow_reset_n_q;
  logic foreign = 1'b0;

  always_ff @(posedge clk) begin
    shadow_reset_n_q <= reset_tile_n;
  end

  always_ff @(posedge clk) begin
    if (!shadow_reset_n_q) begin
      foreign <= 1'b0;
    end else if (coef_addr[TILE / 4] == KEY) begin
      foreign <= !coef_wr[TILE];
    end
  end

  always_comb begin
    if (started && coef_commit[TILE]) begin
      assert (!foreign && !(coef_addr[TILE / 4] == KEY && !coef_wr[TILE]));
    end
  end

endmodule
