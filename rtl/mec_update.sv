module mec_update #(
  parameter int TAPS = mec_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              adapt,
  input  logic              freeze,
  input  logic [4:0]        shift,
  input  logic [7:0]        blocks,
  input  logic              load_request,
  input  logic              coef_write,
  input  logic [6:0]        coef_index,
  input  logic [11:0]       coef_write_data,
  output logic [11:0]       coef_read_data,
  output logic              busy,
  output logic              period_active,
  output logic              frozen,
  output logic [31:0]       snap_count,

  input  logic              zeroing,
  output logic [7:0]        block_cycle,
  output logic              accumulate,
  output logic              first_block,
  output logic              update,
  output logic              snapshot_copy,
  output logic              sweep_valid,
  output logic [5:0]        sweep_word,
  input  logic [1:0][47:0]  sweep_data,

  output logic [7:0]        blk_start,
  output logic [7:0]        coef_wr,
  output logic [1:0][3:0]   coef_addr,
  output logic [1:0][11:0]  coef_data,
  output logic [7:0]        coef_commit
);

  localparam int KEYS = 4 * TAPS;
  localparam logic [7:0] SWEEP_FIRST = 8'd94;
  localparam logic [7:0] SWEEP_LAST = 8'd157;
  localparam logic [7:0] COMMIT_LAUNCH_CYCLE = 8'd190;
  localparam logic [7:0] RELEASE_CYCLE = 8'd191;
  localparam logic [7:0] DECISION_CYCLE = 8'd255;

  logic       running;
  logic [7:0] running_tile;

  always_ff @(posedge clk) begin
    running <= rst_n;
    running_tile <= {8{rst_n}};
  end

  // block counter
  always_ff @(posedge clk) begin
    if (!running) begin
      block_cycle <= '0;
    end else begin
      block_cycle <= block_cycle + 8'd1;
    end
  end

  // periods, decided on the last cycle of each block for the next one
  logic             decision;
  logic             release_cycle;
  logic             period_end;
  logic             load;
  logic             load_pending;
  logic [7:0]       block_index;
  logic [7:0]       period_last;
  logic [4:0]       period_shift;
  logic [1:0][4:0]  update_shift;
  logic [1:0][1:0][31:0] shift_select;
  logic [1:0][34:0] sign_mask;

  assign decision = block_cycle == DECISION_CYCLE;
  assign release_cycle = block_cycle == RELEASE_CYCLE;
  assign period_end = period_active && block_index == period_last;

  always_ff @(posedge clk) begin
    if (!running) begin
      period_active <= 1'b0;
      accumulate <= 1'b0;
      first_block <= 1'b0;
      update <= 1'b0;
      snapshot_copy <= 1'b0;
      load <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      if (decision) begin
        load <= load_pending;
        load_pending <= 1'b0;
        accumulate <= adapt && period_active;
        first_block <= period_active && block_index == 8'd0;
        update <= adapt && period_end;
        snapshot_copy <= adapt && period_end && !freeze;
        period_active <= adapt;
      end else if (release_cycle) begin
        update <= 1'b0;
        snapshot_copy <= 1'b0;
        load <= 1'b0;
      end
      if (load_request) begin
        load_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision && adapt) begin
      if (!period_active || period_end) begin
        block_index <= '0;
        period_last <= blocks;
        period_shift <= shift;
      end else begin
        block_index <= block_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision && adapt && period_end) begin
      update_shift <= {2{period_shift}};
    end
  end

  // the shift decoded per group into a one-hot select and into the accumulator
  // bits that must equal the sign for the step to fit in 15 bits
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      for (int half = 0; half < 2; half++) begin
        shift_select[group][half] <= 32'd1 << update_shift[group];
      end
      for (int bit_index = 0; bit_index < 35; bit_index++) begin
        sign_mask[group][bit_index] <= 6'(bit_index) >= {1'b0, update_shift[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      frozen <= 1'b0;
      snap_count <= '0;
    end else if (release_cycle && update) begin
      frozen <= !snapshot_copy;
      if (snapshot_copy) begin
        snap_count <= snap_count + 32'd1;
      end
    end
  end

  assign busy = zeroing | update | load | load_pending;

  // sweep sequence
  always_ff @(posedge clk) begin
    if (!running) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= (update || load) && block_cycle >= SWEEP_FIRST && block_cycle <= SWEEP_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      sweep_word <= sweep_word + 6'd1;
    end else begin
      sweep_word <= '0;
    end
  end

  // wait for the word read from the active bank
  logic [2:0]      delay_valid;
  logic [2:0][5:0] delay_word;

  always_ff @(posedge clk) begin
    if (!running) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], sweep_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_word <= {delay_word[1:0], sweep_word};
  end

  // master coefficients
  logic [7:0][KEYS-1:0][11:0] master;
  logic [1:0][63:0][11:0]     master_table;
  logic [7:0][11:0]           write_data;
  logic [7:0]                 write_tile;
  logic [KEYS-1:0]            write_key;

  for (genvar tile = 0; tile < 8; tile++) begin : g_master
    for (genvar key = 0; key < KEYS; key++) begin : g_key
      logic        enable;
      logic        gated_clk;
      logic [11:0] value;

      assign enable = (write_tile[tile] & write_key[key]) | ~running_tile[tile];

      mec_clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      // reset value comes from the write data, which is cleared while the gate is open
      always_ff @(posedge gated_clk) begin
        value <= write_data[tile];
      end

      assign master[tile][key] = value;
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_table
    for (genvar word = 0; word < 64; word++) begin : g_word
      if (word % 4 < TAPS) begin : g_coef
        assign master_table[group][word] = master[4*group + word/16][TAPS*((word/4)%4) + word%4];
      end else begin : g_empty
        assign master_table[group][word] = '0;
      end
    end
  end

  // step, first stage
  logic             step_valid;
  logic [5:0]       step_word;
  logic [5:0]       read_word;
  logic [1:0][14:0] step_base;
  logic [1:0][11:0] coef_current;
  logic [1:0][11:0] coef_next;
  logic             write_request;
  logic [6:0]       write_index;

  assign read_word = (update || load) ? delay_word[2] : coef_index[5:0];

  always_ff @(posedge clk) begin
    if (!running) begin
      step_valid <= 1'b0;
      write_request <= 1'b0;
    end else begin
      step_valid <= delay_valid[2];
      write_request <= coef_write;
    end
  end

  always_ff @(posedge clk) begin
    step_word <= delay_word[2];
    write_index <= coef_index;
  end

  for (genvar group = 0; group < 2; group++) begin : g_step
    logic [48:0] doubled;
    logic [14:0] scaled;
    logic        sign;
    logic        fits;
    logic [14:0] unsaturated;
    logic [11:0] stepped;

    // B = 2A >>> s, which is A >>> (s - 1) for s > 0 and keeps s = 0 exact
    assign doubled = {sweep_data[group], 1'b0};
    assign sign = sweep_data[group][47];

    always_comb begin
      for (int position = 0; position < 15; position++) begin
        scaled[position] = 1'b0;
        for (int amount = 0; amount < 32; amount++) begin
          scaled[position] = scaled[position] | (shift_select[group][position / 8][amount] & doubled[position + amount]);
        end
      end
    end

    assign fits = &(sweep_data[group][47:13] | ~sign_mask[group]) | ~|(sweep_data[group][47:13] & sign_mask[group]);

    // a B outside 15 bits saturates every coefficient anyway
    always_ff @(posedge clk) begin
      if (fits) begin
        step_base[group] <= scaled;
      end else begin
        step_base[group] <= {sign, {14{~sign}}};
      end
    end

    // a register write enters here, and since the fetched word is zero outside
    // a sweep, the step leaves the written value unchanged
    always_ff @(posedge clk) begin
      if (coef_write && coef_index[6] == 1'(group)) begin
        coef_current[group] <= coef_write_data;
      end else begin
        coef_current[group] <= master_table[group][read_word];
      end
    end

    // step, second stage, with (B + 1) >>> 1 formed as (B >>> 1) + B[0]
    assign unsaturated = {{3{coef_current[group][11]}}, coef_current[group]}
                         + {step_base[group][14], step_base[group][14:1]}
                         + {14'd0, step_base[group][0]};

    always_comb begin
      if (!unsaturated[14] && unsaturated[13:11] != 3'b000) begin
        stepped = 12'h7ff;
      end else if (unsaturated[14] && unsaturated[13:11] != 3'b111) begin
        stepped = 12'h800;
      end else begin
        stepped = unsaturated[11:0];
      end
    end

    assign coef_next[group] = stepped;
  end

  assign coef_read_data = coef_current[coef_index[6]];

  // master write, one data copy per tile
  logic sweep_coef;

  assign sweep_coef = step_valid && {1'b0, step_word[1:0]} < 3'(TAPS);

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (!running_tile[tile]) begin
        write_data[tile] <= '0;
      end else begin
        write_data[tile] <= coef_next[tile/4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      write_tile <= '0;
      write_key <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        write_tile[tile] <= (update && sweep_coef && step_word[5:4] == 2'(tile % 4)) || (write_request && write_index[6:4] == 3'(tile));
      end
      for (int phase = 0; phase < 4; phase++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          write_key[TAPS*phase + tap] <= (update && sweep_coef && step_word[3:0] == 4'(4*phase + tap)) || (write_request && write_index[3:0] == 4'(4*phase + tap));
        end
      end
    end
  end

  // coefficient buses, launched in the control block and registered again under the tiles
  logic [1:0][3:0]  coef_addr_launch;
  logic [1:0][11:0] coef_data_launch;
  logic [7:0]       coef_wr_launch;

  always_ff @(posedge clk) begin
    if (!running) begin
      coef_wr_launch <= '0;
      coef_addr_launch <= '0;
      coef_data_launch <= '0;
      coef_wr <= '0;
      coef_addr <= '0;
      coef_data <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        coef_wr_launch[tile] <= (update || load) && sweep_coef && step_word[5:4] == 2'(tile % 4);
      end
      if ((update || load) && sweep_coef) begin
        coef_addr_launch <= {2{step_word[3:0]}};
        coef_data_launch <= coef_next;
      end
      coef_wr <= coef_wr_launch;
      coef_addr <= coef_addr_launch;
      coef_data <= coef_data_launch;
    end
  end

  // block and commit strobes, same two stages to every tile
  logic [1:0] block_launch;
  logic [1:0] commit_launch;

  always_ff @(posedge clk) begin
    if (!running) begin
      block_launch <= '0;
      commit_launch <= '0;
      blk_start <= '0;
      coef_commit <= '0;
    end else begin
      block_launch <= {2{block_cycle == 8'd0}};
      commit_launch <= {2{(update || load) && block_cycle == COMMIT_LAUNCH_CYCLE}};
      for (int tile = 0; tile < 8; tile++) begin
        blk_start[tile] <= block_launch[tile/4];
        coef_commit[tile] <= commit_launch[tile/4];
      end
    end
  end

endmodule
