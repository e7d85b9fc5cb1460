package mec_tb_pkg;

  localparam int CHANNELS = 8;
  localparam int PHASES = 4;
  localparam int TAPS = 4;
  localparam int SLOTS = 4;
  localparam int SUMS = TAPS + 1;
  localparam int POWER = TAPS;
  localparam int BLOCK_CYCLES = 256;
  localparam int LATENCY = 8;
  localparam int START_DELAY = 5;
  localparam int ZERO_SWEEP_CYCLES = 64;
  localparam int COMMIT_CYCLE = 192;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CTRL_OFFSET = 12'h004;
  localparam logic [11:0] CONFIG_OFFSET = 12'h008;
  localparam logic [11:0] CMD_OFFSET = 12'h00C;
  localparam logic [11:0] STATUS_OFFSET = 12'h010;
  localparam logic [11:0] SNAP_COUNT_OFFSET = 12'h014;
  localparam logic [11:0] COEF_OFFSET = 12'h400;
  localparam logic [11:0] SNAP_OFFSET = 12'h800;
  localparam logic [11:0] SNAPPOW_OFFSET = 12'hC00;

  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(TAPS), 8'h00};
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_FF1F;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PERIOD = 1;
  localparam int STATUS_FROZEN = 2;

  typedef enum int {
    BUS_OKAY,
    BUS_ERROR,
    BUS_CUT,
    BUS_HUNG
  } bus_status_t;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_CTRL,
    REGISTER_CONFIG,
    REGISTER_CMD,
    REGISTER_STATUS,
    REGISTER_SNAP_COUNT,
    REGISTER_COEF,
    REGISTER_SNAP,
    REGISTER_SNAPPOW
  } register_t;

  // late synchronizer changes, drawn for the RTL's simulation model when the bench
  // is built with MEC_SYNC_JITTER
  bit sync_jitter = 1'b0;
  logic [63:0] sync_state = 64'h2545_F491_4F6C_DD1D;
  longint sync_changes = 0;
  longint sync_late_changes = 0;

  // outcomes that the bench plans for the changes at given times, in place of the draw
  realtime sync_plan_time [$];
  bit sync_plan_late [$];

  function automatic bit sync_late();
    bit late;
    sync_changes++;
    if (!sync_jitter)
      return 1'b0;
    sync_state ^= sync_state << 13;
    sync_state ^= sync_state >> 7;
    sync_state ^= sync_state << 17;
    late = sync_state[40];
    foreach (sync_plan_time[k])
      if ($realtime > sync_plan_time[k] - 0.01 && $realtime < sync_plan_time[k] + 0.01)
        late = sync_plan_late[k];
    sync_late_changes += longint'(late);
    return late;
  endfunction

  function automatic logic [11:0] coef_offset(int tile, int phase, int tap);
    return COEF_OFFSET + 12'(4 * (16 * tile + 4 * phase + tap - 1));
  endfunction

  function automatic logic [11:0] snap_offset(int tile, int phase, int slot, int half);
    return SNAP_OFFSET + 12'(8 * (16 * tile + 4 * phase + slot) + 4 * half);
  endfunction

  // at TAPS 2 and 3 the power is snapshot slot 3, at TAPS 4 it has a window of its own
  function automatic logic [11:0] power_offset(int tile, int phase, int half);
    if (TAPS == 4)
      return SNAPPOW_OFFSET + 12'(8 * (4 * tile + phase) + 4 * half);
    return snap_offset(tile, phase, 3, half);
  endfunction

  function automatic register_t decode(logic [11:0] address);
    case (address)
      ID_OFFSET: return REGISTER_ID;
      CTRL_OFFSET: return REGISTER_CTRL;
      CONFIG_OFFSET: return REGISTER_CONFIG;
      CMD_OFFSET: return REGISTER_CMD;
      STATUS_OFFSET: return REGISTER_STATUS;
      SNAP_COUNT_OFFSET: return REGISTER_SNAP_COUNT;
      default: ;
    endcase
    if (address[1:0] != 2'b00)
      return REGISTER_NONE;
    if (address >= 12'h400 && address <= 12'h5FC && int'(address[3:2]) < TAPS)
      return REGISTER_COEF;
    if (address >= 12'h800 && address <= 12'hBFC)
      return REGISTER_SNAP;
    if (TAPS == 4 && address >= 12'hC00 && address <= 12'hCFC)
      return REGISTER_SNAPPOW;
    return REGISTER_NONE;
  endfunction

  function automatic bit read_only(register_t kind);
    return kind inside {REGISTER_ID, REGISTER_STATUS, REGISTER_SNAP_COUNT, REGISTER_SNAP, REGISTER_SNAPPOW};
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sample_of(logic [383:0] data, int channel, int phase);
    logic signed [11:0] value = data[48 * channel + 12 * phase +: 12];
    return int'(value);
  endfunction

  // predecessors[0] is the sample just before x
  function automatic int corrected(int x, int predecessors[TAPS], int coefficients[TAPS]);
    longint accumulator = longint'(x) * 16384 + 2048;
    for (int j = 0; j < TAPS; j++)
      accumulator -= longint'(coefficients[j]) * longint'(predecessors[j]);
    return int'(saturate(accumulator >>> 12, 14));
  endfunction

  function automatic int residual(int y);
    return 2 * (y >>> 6) + 1;
  endfunction

  // integer division truncates toward zero, as the regressor must
  function automatic int regressor(int x);
    return x / 16;
  endfunction

  function automatic longint update_step(longint correlation, int shift);
    if (shift == 0)
      return correlation;
    return (correlation + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  class mec_model;

    longint start_edge;
    int history [CHANNELS][TAPS];
    int active [CHANNELS][PHASES][TAPS];
    int pending [CHANNELS][PHASES][TAPS];
    longint pending_edge;
    int master [CHANNELS][PHASES][TAPS];
    longint block_sum [CHANNELS][PHASES][SUMS];
    longint accumulator [CHANNELS][PHASES][SUMS];
    longint snapshot [CHANNELS][PHASES][SUMS];
    bit adapt;
    bit freeze;
    logic [31:0] config_word;
    bit period_active;
    int period_index;
    int period_length;
    int period_shift;
    int load_block;
    int snap_count;
    bit frozen;
    logic [31:0] latched_high;
    int sweeps;

    function new();
      reset(0);
    endfunction

    function void reset(longint start);
      start_edge = start;
      foreach (history[c, j])
        history[c][j] = 0;
      foreach (master[c, p, j]) begin
        active[c][p][j] = 0;
        pending[c][p][j] = 0;
        master[c][p][j] = 0;
      end
      foreach (block_sum[c, p, s]) begin
        block_sum[c][p][s] = 0;
        accumulator[c][p][s] = 0;
        snapshot[c][p][s] = 0;
      end
      pending_edge = -1;
      adapt = 1'b0;
      freeze = 1'b0;
      config_word = '0;
      period_active = 1'b0;
      period_index = 0;
      period_length = 1;
      period_shift = 0;
      load_block = -1;
      snap_count = 0;
      frozen = 1'b0;
      latched_high = '0;
      sweeps = 0;
    endfunction

    function int block_of(longint edge_number);
      return int'((edge_number - start_edge) / BLOCK_CYCLES);
    endfunction

    function int cycle_of(longint edge_number);
      return int'((edge_number - start_edge) % BLOCK_CYCLES);
    endfunction

    function longint commit_edge(int block);
      return start_edge + longint'(block) * BLOCK_CYCLES + COMMIT_CYCLE;
    endfunction

    // output sampled LATENCY edges after the input edge
    function void step(longint edge_number, logic [7:0] valid, logic [383:0] data,
                       output logic [7:0] out_valid, output logic [447:0] out_data);
      int block = block_of(edge_number);
      if (cycle_of(edge_number) == 0 && block > 0)
        boundary(block);
      if (pending_edge >= 0 && edge_number >= pending_edge) begin
        active = pending;
        pending_edge = -1;
      end
      out_valid = '0;
      out_data = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        int stream [TAPS + PHASES];
        if (!valid[c])
          continue;
        for (int j = 0; j < TAPS; j++)
          stream[TAPS - 1 - j] = history[c][j];
        for (int p = 0; p < PHASES; p++)
          stream[TAPS + p] = sample_of(data, c, p);
        for (int p = 0; p < PHASES; p++) begin
          int predecessors [TAPS];
          int y;
          int r;
          for (int j = 0; j < TAPS; j++)
            predecessors[j] = stream[TAPS + p - 1 - j];
          y = corrected(stream[TAPS + p], predecessors, active[c][p]);
          out_data[56 * c + 14 * p +: 14] = 14'(y);
          r = residual(y);
          for (int j = 0; j < TAPS; j++)
            block_sum[c][p][j] += longint'(r * regressor(predecessors[j]));
          block_sum[c][p][POWER] += longint'(regressor(stream[TAPS + p]) ** 2);
        end
        for (int j = 0; j < TAPS; j++)
          history[c][j] = stream[TAPS + PHASES - 1 - j];
        out_valid[c] = 1'b1;
      end
    endfunction

    function void boundary(int block);
      longint sums [CHANNELS][PHASES][SUMS] = block_sum;
      foreach (block_sum[c, p, s])
        block_sum[c][p][s] = 0;
      if (load_block == block) begin
        pending = master;
        pending_edge = commit_edge(block);
        load_block = -1;
        sweeps++;
      end
      if (!adapt) begin
        period_active = 1'b0;
      end else if (period_active) begin
        foreach (sums[c, p, s])
          accumulator[c][p][s] = (period_index == 0) ? sums[c][p][s] : accumulator[c][p][s] + sums[c][p][s];
        if (period_index == period_length - 1) begin
          update(block);
          start_period();
        end else begin
          period_index++;
        end
      end else begin
        start_period();
      end
    endfunction

    function void start_period();
      period_active = 1'b1;
      period_index = 0;
      period_length = int'(config_word[15:8]) + 1;
      period_shift = int'(config_word[4:0]);
    endfunction

    function void update(int block);
      foreach (master[c, p, j])
        master[c][p][j] = int'(saturate(longint'(master[c][p][j]) + update_step(accumulator[c][p][j], period_shift), 12));
      if (!freeze) begin
        snapshot = accumulator;
        snap_count++;
      end
      frozen = freeze;
      pending = master;
      pending_edge = commit_edge(block);
      sweeps++;
    endfunction

    function bus_status_t expected_status(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
      register_t kind = decode(address);
      if (size != 3'b010 || kind == REGISTER_NONE)
        return BUS_ERROR;
      if (write && read_only(kind))
        return BUS_ERROR;
      if (write && kind == REGISTER_CMD && data[0] && adapt)
        return BUS_ERROR;
      return BUS_OKAY;
    endfunction

    function longint snapshot_word(int tile, int phase, int slot);
      if (slot < TAPS)
        return snapshot[tile][phase][slot];
      if (slot == 3)
        return snapshot[tile][phase][POWER];
      return 0;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      int index;
      longint value;
      case (decode(address))
        REGISTER_ID: return ID_VALUE;
        REGISTER_CTRL: return {30'b0, freeze, adapt};
        REGISTER_CONFIG: return config_word;
        REGISTER_STATUS: return {29'b0, frozen, period_active, 1'b0};
        REGISTER_SNAP_COUNT: return 32'(snap_count);
        REGISTER_COEF: begin
          index = int'(address - COEF_OFFSET) / 4;
          return 32'(master[index / 16][(index / 4) % 4][index % 4]);
        end
        REGISTER_SNAP, REGISTER_SNAPPOW: begin
          if (address < SNAPPOW_OFFSET) begin
            index = int'(address - SNAP_OFFSET) / 8;
            value = snapshot_word(index / 16, (index / 4) % 4, index % 4);
          end else begin
            index = int'(address - SNAPPOW_OFFSET) / 8;
            value = snapshot[index / 4][index % 4][POWER];
          end
          if (address[2])
            return latched_high;
          latched_high = {{16{value[47]}}, value[47:32]};
          return value[31:0];
        end
        default: return '0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, longint edge_number);
      int index;
      case (decode(address))
        REGISTER_CTRL: begin
          adapt = data[0];
          freeze = data[1];
        end
        REGISTER_CONFIG: config_word = data & CONFIG_MASK;
        REGISTER_CMD: if (data[0]) load_block = block_of(edge_number) + 1;
        REGISTER_COEF: begin
          index = int'(address - COEF_OFFSET) / 4;
          master[index / 16][(index / 4) % 4][index % 4] = int'(signed'(data[11:0]));
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
