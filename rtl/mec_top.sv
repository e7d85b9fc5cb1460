module mec_top
  import mec_pkg::TAPS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] adc_data,
  input  logic [7:0]   adc_valid,
  output logic [447:0] ddc_data,
  output logic [7:0]   ddc_valid,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  // compute reset tree, with one branch per unit and the leaf inside the unit
  logic       reset_sync_n;
  logic       reset_root_n;
  logic [7:0] reset_tile_n;
  logic       reset_feeder_n;
  logic       reset_outstage_n;
  logic       reset_acc_n;
  logic       reset_update_n;
  logic       reset_regs_n;

  mec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n_sync (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_root_n <= reset_sync_n;
  end

  always_ff @(posedge clk) begin
    reset_tile_n <= {8{reset_root_n}};
    reset_feeder_n <= reset_root_n;
    reset_outstage_n <= reset_root_n;
    reset_acc_n <= reset_root_n;
    reset_update_n <= reset_root_n;
    reset_regs_n <= reset_root_n;
  end

  // sample path
  logic [383:0] smp_data;
  logic [7:0]   smp_valid;
  logic [447:0] out_data;
  logic [7:0]   out_valid;

  mec_feeder u_feeder (
    .clk      (clk),
    .rst_n    (reset_feeder_n),
    .adc_data (adc_data),
    .adc_valid(adc_valid),
    .smp_data (smp_data),
    .smp_valid(smp_valid)
  );

  mec_outstage u_outstage (
    .clk      (clk),
    .rst_n    (reset_outstage_n),
    .out_data (out_data),
    .out_valid(out_valid),
    .ddc_data (ddc_data),
    .ddc_valid(ddc_valid)
  );

  // tiles
  logic [7:0]       blk_start;
  logic [7:0]       coef_wr;
  logic [1:0][3:0]  coef_addr;
  logic [1:0][11:0] coef_data;
  logic [7:0]       coef_commit;
  logic [7:0][23:0] psum_data;

  mec_tile u_tile0 (
    .clk        (clk),
    .rst_n      (reset_tile_n[0]),
    .smp_data   (smp_data[48*0 +: 48]),
    .smp_valid  (smp_valid[0]),
    .coef_wr    (coef_wr[0]),
    .coef_addr  (coef_addr[0]),
    .coef_data  (coef_data[0]),
    .coef_commit(coef_commit[0]),
    .blk_start  (blk_start[0]),
    .out_data   (out_data[56*0 +: 56]),
    .out_valid  (out_valid[0]),
    .psum_data  (psum_data[0]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mec_tile u_tile1 (
    .clk        (clk),
    .rst_n      (reset_tile_n[1]),
    .smp_data   (smp_data[48*1 +: 48]),
    .smp_valid  (smp_valid[1]),
    .coef_wr    (coef_wr[1]),
    .coef_addr  (coef_addr[0]),
    .coef_data  (coef_data[0]),
    .coef_commit(coef_commit[1]),
    .blk_start  (blk_start[1]),
    .out_data   (out_data[56*1 +: 56]),
    .out_valid  (out_valid[1]),
    .psum_data  (psum_data[1]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mec_tile u_tile2 (
    .clk        (clk),
    .rst_n      (reset_tile_n[2]),
    .smp_data   (smp_data[48*2 +: 48]),
    .smp_valid  (smp_valid[2]),
    .coef_wr    (coef_wr[2]),
    .coef_addr  (coef_addr[0]),
    .coef_data  (coef_data[0]),
    .coef_commit(coef_commit[2]),
    .blk_start  (blk_start[2]),
    .out_data   (out_data[56*2 +: 56]),
    .out_valid  (out_valid[2]),
    .psum_data  (psum_data[2]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mec_tile u_tile3 (
    .clk        (clk),
    .rst_n      (reset_tile_n[3]),
    .smp_data   (smp_data[48*3 +: 48]),
    .smp_valid  (smp_valid[3]),
    .coef_wr    (coef_wr[3]),
    .coef_addr  (coef_addr[0]),
    .coef_data  (coef_data[0]),
    .coef_commit(coef_commit[3]),
    .blk_start  (blk_start[3]),
    .out_data   (out_data[56*3 +: 56]),
    .out_valid  (out_valid[3]),
    .psum_data  (psum_data[3]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  mec_tile u_tile4 (
    .clk        (clk),
    .rst_n      (reset_tile_n[4]),
    .smp_data   (smp_data[48*4 +: 48]),
    .smp_valid  (smp_valid[4]),
    .coef_wr    (coef_wr[4]),
    .coef_addr  (coef_addr[1]),
    .coef_data  (coef_data[1]),
    .coef_commit(coef_commit[4]),
    .blk_start  (blk_start[4]),
    .out_data   (out_data[56*4 +: 56]),
    .out_valid  (out_valid[4]),
    .psum_data  (psum_data[4]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  mec_tile u_tile5 (
    .clk        (clk),
    .rst_n      (reset_tile_n[5]),
    .smp_data   (smp_data[48*5 +: 48]),
    .smp_valid  (smp_valid[5]),
    .coef_wr    (coef_wr[5]),
    .coef_addr  (coef_addr[1]),
    .coef_data  (coef_data[1]),
    .coef_commit(coef_commit[5]),
    .blk_start  (blk_start[5]),
    .out_data   (out_data[56*5 +: 56]),
    .out_valid  (out_valid[5]),
    .psum_data  (psum_data[5]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  mec_tile u_tile6 (
    .clk        (clk),
    .rst_n      (reset_tile_n[6]),
    .smp_data   (smp_data[48*6 +: 48]),
    .smp_valid  (smp_valid[6]),
    .coef_wr    (coef_wr[6]),
    .coef_addr  (coef_addr[1]),
    .coef_data  (coef_data[1]),
    .coef_commit(coef_commit[6]),
    .blk_start  (blk_start[6]),
    .out_data   (out_data[56*6 +: 56]),
    .out_valid  (out_valid[6]),
    .psum_data  (psum_data[6]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  mec_tile u_tile7 (
    .clk        (clk),
    .rst_n      (reset_tile_n[7]),
    .smp_data   (smp_data[48*7 +: 48]),
    .smp_valid  (smp_valid[7]),
    .coef_wr    (coef_wr[7]),
    .coef_addr  (coef_addr[1]),
    .coef_data  (coef_data[1]),
    .coef_commit(coef_commit[7]),
    .blk_start  (blk_start[7]),
    .out_data   (out_data[56*7 +: 56]),
    .out_valid  (out_valid[7]),
    .psum_data  (psum_data[7]),
    .psum_addr  (),
    .psum_valid (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  assign scan_out[40:32] = '0;

  // accumulator banks
  logic             active_read_enable;
  logic [5:0]       active_read_address;
  logic [1:0][63:0] active_read_word;
  logic [1:0][47:0] active_read_data;
  logic             active_write_enable;
  logic [5:0]       active_write_address;
  logic [1:0][47:0] active_write_data;
  logic             snapshot_write_enable;
  logic [5:0]       snapshot_write_address;
  logic [1:0]       snap_read_enable;
  logic [5:0]       snap_read_address;
  logic [1:0][63:0] snap_read_word;
  logic [1:0][47:0] snap_read_data;
  logic [1:0][47:0] sweep_data;

  mec_sram_64x64 u_bank_a_active (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (active_read_enable),
    .read_address (active_read_address),
    .read_data    (active_read_word[0]),
    .write_enable (active_write_enable),
    .write_address(active_write_address),
    .write_data   ({16'd0, active_write_data[0]})
  );

  mec_sram_64x64 u_bank_a_snapshot (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (snap_read_enable[0]),
    .read_address (snap_read_address),
    .read_data    (snap_read_word[0]),
    .write_enable (snapshot_write_enable),
    .write_address(snapshot_write_address),
    .write_data   ({16'd0, sweep_data[0]})
  );

  mec_sram_64x64 u_bank_b_active (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (active_read_enable),
    .read_address (active_read_address),
    .read_data    (active_read_word[1]),
    .write_enable (active_write_enable),
    .write_address(active_write_address),
    .write_data   ({16'd0, active_write_data[1]})
  );

  mec_sram_64x64 u_bank_b_snapshot (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (snap_read_enable[1]),
    .read_address (snap_read_address),
    .read_data    (snap_read_word[1]),
    .write_enable (snapshot_write_enable),
    .write_address(snapshot_write_address),
    .write_data   ({16'd0, sweep_data[1]})
  );

  for (genvar group = 0; group < 2; group++) begin : g_bank
    assign active_read_data[group] = active_read_word[group][47:0];
    assign snap_read_data[group] = snap_read_word[group][47:0];
  end

  // never one word read and written on the same edge
  // checked only while the reset pin is high, because the flops start from any
  // state before the reset reaches them
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && active_read_enable && active_write_enable) begin
      assert (active_read_address != active_write_address);
    end
    if (rst_n && !scan_en && |snap_read_enable && snapshot_write_enable) begin
      assert (snap_read_address != snapshot_write_address);
    end
  end

  // accumulator and update engines
  logic [7:0]  block_cycle;
  logic        accumulate;
  logic        first_block;
  logic        update;
  logic        snapshot_copy;
  logic        sweep_valid;
  logic [5:0]  sweep_word;
  logic        zeroing;
  logic [4:0]  power_read_index;
  logic [47:0] power_read_data;

  mec_acc #(
    .TAPS(TAPS)
  ) u_acc (
    .clk                   (clk),
    .rst_n                 (reset_acc_n),
    .scan_en               (scan_en),
    .block_cycle           (block_cycle),
    .accumulate            (accumulate),
    .first_block           (first_block),
    .update                (update),
    .snapshot_copy         (snapshot_copy),
    .sweep_valid           (sweep_valid),
    .sweep_word            (sweep_word),
    .zeroing               (zeroing),
    .sweep_data            (sweep_data),
    .psum_data             (psum_data),
    .active_read_enable    (active_read_enable),
    .active_read_address   (active_read_address),
    .active_read_data      (active_read_data),
    .active_write_enable   (active_write_enable),
    .active_write_address  (active_write_address),
    .active_write_data     (active_write_data),
    .snapshot_write_enable (snapshot_write_enable),
    .snapshot_write_address(snapshot_write_address),
    .power_read_index      (power_read_index),
    .power_read_data       (power_read_data)
  );

  logic        adapt;
  logic        freeze;
  logic [4:0]  shift;
  logic [7:0]  blocks;
  logic        load_request;
  logic        coef_write;
  logic [6:0]  coef_index;
  logic [11:0] coef_write_data;
  logic [11:0] coef_read_data;
  logic        busy;
  logic        period_active;
  logic        frozen;
  logic [31:0] snap_count;

  mec_update #(
    .TAPS(TAPS)
  ) u_update (
    .clk            (clk),
    .rst_n          (reset_update_n),
    .scan_en        (scan_en),
    .adapt          (adapt),
    .freeze         (freeze),
    .shift          (shift),
    .blocks         (blocks),
    .load_request   (load_request),
    .coef_write     (coef_write),
    .coef_index     (coef_index),
    .coef_write_data(coef_write_data),
    .coef_read_data (coef_read_data),
    .busy           (busy),
    .period_active  (period_active),
    .frozen         (frozen),
    .snap_count     (snap_count),
    .zeroing        (zeroing),
    .block_cycle    (block_cycle),
    .accumulate     (accumulate),
    .first_block    (first_block),
    .update         (update),
    .snapshot_copy  (snapshot_copy),
    .sweep_valid    (sweep_valid),
    .sweep_word     (sweep_word),
    .sweep_data     (sweep_data),
    .blk_start      (blk_start),
    .coef_wr        (coef_wr),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_commit    (coef_commit)
  );

  // registers and the bus crossing
  logic        request;
  logic        fabric_running;
  logic [9:0]  payload_address;
  logic        payload_write;
  logic [15:0] payload_wdata;
  logic        acknowledge;
  logic        compute_running;
  logic        fabric_seen;
  logic [31:0] response_data;
  logic        response_error;

  mec_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (reset_regs_n),
    .scan_en          (scan_en),
    .request          (request),
    .fabric_running   (fabric_running),
    .payload_address  (payload_address),
    .payload_write    (payload_write),
    .payload_wdata    (payload_wdata),
    .acknowledge      (acknowledge),
    .running          (compute_running),
    .fabric_seen      (fabric_seen),
    .response_data    (response_data),
    .response_error   (response_error),
    .adapt            (adapt),
    .freeze           (freeze),
    .shift            (shift),
    .blocks           (blocks),
    .load_request     (load_request),
    .coef_write       (coef_write),
    .coef_index       (coef_index),
    .coef_write_data  (coef_write_data),
    .coef_read_data   (coef_read_data),
    .busy             (busy),
    .period_active    (period_active),
    .frozen           (frozen),
    .snap_count       (snap_count),
    .snap_read_enable (snap_read_enable),
    .snap_read_address(snap_read_address),
    .snap_read_data   (snap_read_data),
    .power_read_index (power_read_index),
    .power_read_data  (power_read_data)
  );

  mec_ahb u_ahb (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .fabric_running (fabric_running),
    .payload_address(payload_address),
    .payload_write  (payload_write),
    .payload_wdata  (payload_wdata),
    .acknowledge    (acknowledge),
    .compute_running(compute_running),
    .fabric_seen    (fabric_seen),
    .response_data  (response_data),
    .response_error (response_error)
  );

endmodule
