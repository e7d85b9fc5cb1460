module mec_acc #(
  parameter int TAPS = mec_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        block_cycle,
  input  logic              accumulate,
  input  logic              first_block,
  input  logic              update,
  input  logic              snapshot_copy,
  input  logic              sweep_valid,
  input  logic [5:0]        sweep_word,
  output logic              zeroing,
  output logic [1:0][47:0]  sweep_data,

  input  logic [7:0][23:0]  psum_data,

  output logic              active_read_enable,
  output logic [5:0]        active_read_address,
  input  logic [1:0][47:0]  active_read_data,
  output logic              active_write_enable,
  output logic [5:0]        active_write_address,
  output logic [1:0][47:0]  active_write_data,
  output logic              snapshot_write_enable,
  output logic [5:0]        snapshot_write_address,

  input  logic [4:0]        power_read_index,
  output logic [47:0]       power_read_data
);

  localparam int SUMS = 4 * (TAPS + 1);
  localparam logic [7:0] ISSUE_FIRST = 8'd11;
  localparam logic [7:0] ISSUE_LAST = 8'(11 + 4 * SUMS - 1);
  localparam logic [7:0] POWER_COPY_CYCLE = 8'd95;
  localparam bit POWER_IN_FLOPS = TAPS == 4;

  logic       running;
  logic [1:0] running_group;

  always_ff @(posedge clk) begin
    running <= rst_n;
    running_group <= {2{rst_n}};
  end

  // zero sweep
  always_ff @(posedge clk) begin
    if (!running) begin
      zeroing <= 1'b1;
    end else if (block_cycle == 8'd63) begin
      zeroing <= 1'b0;
    end
  end

  // issue counters
  logic       issue;
  logic [1:0] issue_tile;
  logic [2:0] issue_sum;
  logic [1:0] issue_phase;
  logic       issue_power;
  logic [5:0] issue_word;

  assign issue = accumulate && block_cycle >= ISSUE_FIRST && block_cycle <= ISSUE_LAST;
  assign issue_power = issue_sum == 3'(TAPS);
  assign issue_word = {issue_tile, issue_phase, issue_power ? 2'd3 : issue_sum[1:0]};

  always_ff @(posedge clk) begin
    if (!issue) begin
      issue_tile <= '0;
      issue_sum <= '0;
      issue_phase <= '0;
    end else begin
      issue_tile <= issue_tile + 2'd1;
      if (issue_tile == 2'd3) begin
        if (issue_power) begin
          issue_sum <= '0;
          issue_phase <= issue_phase + 2'd1;
        end else begin
          issue_sum <= issue_sum + 3'd1;
        end
      end
    end
  end

  // read-modify-write pipeline tags
  logic       valid_read;
  logic       valid_collect;
  logic       valid_lower;
  logic       valid_upper;
  logic       flops_read;
  logic       flops_collect;
  logic       flops_lower;
  logic       flops_upper;
  logic [5:0] word_read;
  logic [5:0] word_collect;
  logic [5:0] word_lower;
  logic [5:0] word_upper;

  always_ff @(posedge clk) begin
    if (!running) begin
      valid_read <= 1'b0;
      valid_collect <= 1'b0;
      valid_lower <= 1'b0;
      valid_upper <= 1'b0;
    end else begin
      valid_read <= issue;
      valid_collect <= valid_read;
      valid_lower <= valid_collect;
      valid_upper <= valid_lower;
    end
  end

  always_ff @(posedge clk) begin
    flops_read <= POWER_IN_FLOPS && issue_power;
    flops_collect <= flops_read;
    flops_lower <= flops_collect;
    flops_upper <= flops_lower;
    word_read <= issue_word;
    word_collect <= word_read;
    word_lower <= word_collect;
    word_upper <= word_lower;
  end

  // sweep tags
  logic       sweep_valid_read;
  logic       sweep_valid_data;
  logic       sweep_fetch_read;
  logic [1:0] sweep_fetch_data;
  logic [5:0] sweep_word_read;
  logic [5:0] sweep_word_data;

  always_ff @(posedge clk) begin
    if (!running) begin
      sweep_valid_read <= 1'b0;
      sweep_valid_data <= 1'b0;
      sweep_fetch_read <= 1'b0;
      sweep_fetch_data <= '0;
    end else begin
      sweep_valid_read <= sweep_valid;
      sweep_valid_data <= sweep_valid_read;
      sweep_fetch_read <= sweep_valid && update;
      sweep_fetch_data <= {2{sweep_fetch_read}};
    end
  end

  always_ff @(posedge clk) begin
    sweep_word_read <= sweep_word;
    sweep_word_data <= sweep_word_read;
  end

  // active read port, common to both banks
  always_ff @(posedge clk) begin
    if (!running) begin
      active_read_enable <= 1'b0;
    end else if (issue) begin
      active_read_enable <= !first_block && !(POWER_IN_FLOPS && issue_power);
    end else begin
      active_read_enable <= sweep_valid && update;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      active_read_address <= issue_word;
    end else begin
      active_read_address <= sweep_word;
    end
  end

  // write ports, held on word 0 in reset so the zero sweep covers cycle 0
  always_ff @(posedge clk) begin
    if (!running) begin
      active_write_enable <= 1'b1;
      active_write_address <= '0;
      snapshot_write_enable <= 1'b1;
      snapshot_write_address <= '0;
    end else if (zeroing && block_cycle != 8'd63) begin
      active_write_enable <= 1'b1;
      active_write_address <= block_cycle[5:0] + 6'd1;
      snapshot_write_enable <= 1'b1;
      snapshot_write_address <= block_cycle[5:0] + 6'd1;
    end else begin
      active_write_enable <= valid_upper && !flops_upper;
      active_write_address <= word_upper;
      snapshot_write_enable <= sweep_valid_data && snapshot_copy;
      snapshot_write_address <= sweep_word_data;
    end
  end

  // partial-sum capture at the north strip
  logic [1:0]       capture_strobe;
  logic [1:0][1:0][3:0] collect_select;
  logic [7:0][23:0] capture;

  always_ff @(posedge clk) begin
    if (!running) begin
      capture_strobe <= '0;
    end else begin
      capture_strobe <= {2{issue && issue_tile == 2'd0}};
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_capture
    logic        capture_enable;
    logic        capture_clk;
    logic [23:0] captured;

    assign capture_enable = capture_strobe[tile/4] | ~running_group[tile/4];

    mec_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (capture_enable),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= psum_data[tile];
    end

    assign capture[tile] = captured;
  end

  // one-hot tile select, one copy per group and half word
  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      for (int half = 0; half < 2; half++) begin
        collect_select[group][half] <= 4'b0001 << word_read[5:4];
      end
    end
  end

  // per-group collection and add
  logic [1:0][47:0] power_selected;

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic        first;
    logic [23:0] collected;
    logic [47:0] previous;
    logic [24:0] lower;
    logic [23:0] upper;
    logic        negative;
    logic        write_enable;
    logic        write_clk;
    logic [47:0] write_value;

    // group copy of the block flag, which holds for the whole block
    always_ff @(posedge clk) begin
      first <= first_block;
    end

    always_ff @(posedge clk) begin
      collected <= '0;
      for (int tile = 0; tile < 4; tile++) begin
        if (collect_select[group][0][tile]) begin
          collected[11:0] <= capture[4*group + tile][11:0];
        end
        if (collect_select[group][1][tile]) begin
          collected[23:12] <= capture[4*group + tile][23:12];
        end
      end
    end

    if (POWER_IN_FLOPS) begin : g_power
      logic [15:0][47:0] power_active;
      logic [15:0][47:0] power_snapshot;
      logic              power_write;
      logic [3:0]        power_word;
      logic              power_copy;
      logic              copy_enable;
      logic              copy_clk;

      always_ff @(posedge clk) begin
        if (first) begin
          previous <= '0;
        end else if (flops_collect) begin
          previous <= power_active[word_collect[5:2]];
        end else begin
          previous <= active_read_data[group];
        end
      end

      always_ff @(posedge clk) begin
        if (!running_group[group]) begin
          power_write <= 1'b0;
          power_copy <= 1'b0;
        end else begin
          power_write <= valid_upper && flops_upper;
          power_copy <= update && snapshot_copy && block_cycle == POWER_COPY_CYCLE;
        end
      end

      always_ff @(posedge clk) begin
        power_word <= word_upper[5:2];
      end

      // the accumulators and their snapshot take zero from the cleared write data while in reset
      for (genvar word = 0; word < 16; word++) begin : g_word
        logic        power_enable;
        logic        power_clk;
        logic [47:0] power_value;

        assign power_enable = (power_write && power_word == 4'(word)) | ~running_group[group];

        mec_clock_gate u_power_gate (
          .clk        (clk),
          .enable     (power_enable),
          .test_enable(scan_en),
          .gated_clk  (power_clk)
        );

        always_ff @(posedge power_clk) begin
          power_value <= active_write_data[group];
        end

        assign power_active[word] = power_value;
      end

      assign copy_enable = power_copy | ~running_group[group];

      mec_clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (copy_enable),
        .test_enable(scan_en),
        .gated_clk  (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        power_snapshot <= power_active;
      end

      always_ff @(posedge clk) begin
        power_selected[group] <= power_snapshot[power_read_index[3:0]];
      end
    end else begin : g_bank
      always_ff @(posedge clk) begin
        if (first) begin
          previous <= '0;
        end else begin
          previous <= active_read_data[group];
        end
      end

      assign power_selected[group] = '0;
    end

    // the 48-bit add takes two cycles, the lower half with its carry first
    always_ff @(posedge clk) begin
      lower <= {1'b0, previous[23:0]} + {1'b0, collected};
      upper <= previous[47:24];
      negative <= collected[23];
    end

    assign write_enable = valid_upper | ~running_group[group];

    mec_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!running_group[group]) begin
        write_value <= '0;
      end else begin
        write_value <= {upper + {24{negative}} + {23'd0, lower[24]}, lower[23:0]};
      end
    end

    assign active_write_data[group] = write_value;

    // sweep data, zero unless a word was fetched
    always_ff @(posedge clk) begin
      if (sweep_fetch_data[group]) begin
        sweep_data[group] <= active_read_data[group];
      end else begin
        sweep_data[group] <= '0;
      end
    end
  end

  assign power_read_data = power_selected[power_read_index[4]];

endmodule
