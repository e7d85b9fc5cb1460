module mec_tb;

  import mec_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAXIMUM_LINES = 32768;
  localparam int MAXIMUM_OPERATIONS = 4096;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int BUS_TIMEOUT_CYCLES = 2000;
  localparam int FABRIC_SEEN_CYCLES = 12;
  localparam int REPORT_LIMIT = 25;

  typedef enum int {
    EXPECT_NONE,
    EXPECT_IDLE,
    EXPECT_EXACT
  } expect_kind_t;

  typedef enum int {
    ADC_QUIET,
    ADC_RANDOM,
    ADC_MARKER,
    ADC_CASE
  } adc_mode_t;

  string test_name;
  int seed;
  real clk_period;
  real hclk_period = 2.5;
  real hclk_phase;
  realtime watchdog_ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic clk_sample = 1'b0;
  logic hclk_sample = 1'b0;
  longint clk_edges = 0;
  realtime next_hclk_rise = 0.0;
  realtime hclk_fall_time = -1.0;
  real hclk_shift = 0.0;

  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [383:0] adc_data = '0;
  logic [7:0] adc_valid = '0;
  logic [447:0] ddc_data;
  logic [7:0] ddc_valid;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;
  logic hready_held_low = 1'b0;

  // no interconnect, so hready is the slave's own ready
  assign ahb_hready = ahb_hreadyout & ~hready_held_low;

  mec_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .ddc_data     (ddc_data),
    .ddc_valid    (ddc_valid),
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  mec_model model;
  int error_count = 0;
  logic [63:0] random_state;

  longint reset_edge = 1;
  longint start_edge = NEVER;
  realtime release_time = 0.0;

  expect_kind_t expect_kind [32] = '{default: EXPECT_NONE};
  logic [7:0] expect_valid [32];
  logic [447:0] expect_data [32];
  adc_mode_t adc_mode = ADC_QUIET;
  bit source_is_case = 1'b0;
  int valid_percent [CHANNELS] = '{default: 100};
  int amplitude [CHANNELS] = '{default: 12};
  longint marker_base = NEVER;
  longint output_mismatches = 0;
  longint compared_edges = 0;
  longint compared_samples = 0;
  longint compared_valid_samples = 0;
  int bus_accesses = 0;

  bit measure_throughput = 1'b0;
  longint valid_lanes = 0;
  realtime first_valid_time = -1.0;
  realtime last_valid_time = -1.0;

  bit measure_markers = 1'b0;
  longint seen_edge [CHANNELS * PHASES];
  int seen_value [CHANNELS * PHASES];

  bit bus_judged = 1'b0;
  bit bus_data_phase = 1'b0;
  bit bus_error_pending = 1'b0;
  int fabric_low_strobes = 0;
  realtime bus_taken_time;
  realtime bus_done_time;

  int case_lines = 0;
  int bus_operations = 0;
  logic [391:0] stim_memory [MAXIMUM_LINES];
  logic [455:0] expect_memory [MAXIMUM_LINES];
  logic [111:0] bus_memory [MAXIMUM_OPERATIONS];
  logic [31:0] length_memory [1];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("error: %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%0d output cycles compared, %0d mismatched, %0d bus transfers", compared_edges, output_mismatches, bus_accesses);
    $display("compared %0d cycles, %0d samples, %0d valid samples", compared_edges, compared_samples, compared_valid_samples);
    $display("%0d synchronizer changes, %0d of them late", sync_changes, sync_late_changes);
    if (sync_jitter && sync_late_changes == 0)
      fail("+sync_late given, but no synchronizer change was late: the late-change model is not built in");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
    // $finish takes effect at the end of the time step, so the caller is stopped here
    forever
      #(clk_period);
  endtask

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 32'd10000) / 10000.0;
  endfunction

  function automatic realtime edge_time(longint edge_number);
    return real'(edge_number) * clk_period;
  endfunction

  // no bench event falls within 1 ps of a clk edge
  function automatic longint edge_at(realtime t);
    return longint'($floor(t / clk_period + 0.001));
  endfunction

  function automatic int block_cycle_at(realtime t);
    return int'((edge_at(t) - start_edge) % BLOCK_CYCLES);
  endfunction

  function automatic string lane_name(int channel, int phase);
    return $sformatf("channel %0d phase %0d", channel, phase);
  endfunction

  // clocks

  task automatic drive_clk();
    longint k = 1;
    forever begin
      #(edge_time(k) - 0.1 * clk_period - $realtime);
      clk_sample = 1'b1;
      #(edge_time(k) - $realtime);
      clk_sample = 1'b0;
      clk = 1'b1;
      clk_edges = k;
      #(edge_time(k) + 0.5 * clk_period - $realtime);
      clk = 1'b0;
      k++;
    end
  endtask

  // a shift lengthens one low phase to move hclk against clk
  task automatic drive_hclk();
    realtime rise = hclk_phase;
    realtime previous;
    next_hclk_rise = rise;
    forever begin
      #(rise - 0.1 * hclk_period - $realtime);
      hclk_sample = 1'b1;
      #(rise - $realtime);
      hclk_sample = 1'b0;
      hclk = 1'b1;
      previous = rise;
      rise = rise + hclk_period + hclk_shift;
      hclk_shift = 0.0;
      next_hclk_rise = rise;
      #(previous + 0.5 * hclk_period - $realtime);
      hclk_fall_time = $realtime;
      hclk = 1'b0;
    end
  endtask

  // hclk rises at phase and phase + 0.5 ns against clk. Both stay clear of the clk edges,
  // and the hclk falls do too, so that no bench event meets a clk edge.
  function automatic real pick_hclk_phase();
    real phase;
    phase = 0.04 + 0.17 * random_fraction();
    if (random32() % 2 == 1)
      phase += 0.25;
    return phase;
  endfunction

  task automatic move_hclk_phase();
    real target = pick_hclk_phase();
    real current = next_hclk_rise - $floor(next_hclk_rise / 0.5) * 0.5;
    real shift = target - current;
    if (shift < 0.05)
      shift += 0.5;
    hclk_shift = shift;
    repeat (2) @(negedge hclk);
  endtask

  // stimulus and expected outputs

  function automatic int random_sample(int bits);
    int value;
    if (random32() % 100 == 0)
      return (random32() % 2 == 1) ? 2047 : -2048;
    value = int'(random32() % (32'd1 << bits)) - (1 << (bits - 1));
    return value;
  endfunction

  function automatic int marker_value(int lane);
    return (lane % 2 == 1) ? -(100 + 61 * lane) : 100 + 61 * lane;
  endfunction

  function automatic void choose_input(longint taken, output logic [7:0] valid, output logic [383:0] data);
    longint line;
    longint offset;
    valid = '0;
    for (int word = 0; word < 12; word++)
      data[32 * word +: 32] = random32();
    case (adc_mode)
      ADC_RANDOM: begin
        for (int c = 0; c < CHANNELS; c++) begin
          valid[c] = (random32() % 100) < 32'(valid_percent[c]);
          for (int p = 0; p < PHASES; p++)
            data[48 * c + 12 * p +: 12] = 12'(random_sample(amplitude[c]));
        end
      end
      ADC_MARKER: begin
        valid = '1;
        data = '0;
        offset = taken - marker_base;
        if (offset >= 0 && offset % 4 == 0 && offset / 4 < CHANNELS * PHASES)
          data[12 * (offset / 4) +: 12] = 12'(marker_value(int'(offset / 4)));
      end
      ADC_CASE: begin
        line = taken - start_edge;
        if (taken < start_edge)
          valid = 8'(random32());
        else if (line < case_lines)
          {valid, data} = stim_memory[line];
      end
      default: ;
    endcase
  endfunction

  function automatic void plan_output(longint taken, logic [7:0] valid, logic [383:0] data);
    int slot = int'((taken + LATENCY) % 32);
    longint line;
    logic [7:0] out_valid;
    logic [447:0] out_data;
    if (taken >= start_edge) begin
      expect_kind[slot] = EXPECT_EXACT;
      if (source_is_case) begin
        line = taken - start_edge;
        if (line < case_lines)
          {out_valid, out_data} = expect_memory[line];
        else
          {out_valid, out_data} = '0;
      end else begin
        model.step(taken, valid, data, out_valid, out_data);
      end
      expect_valid[slot] = out_valid;
      expect_data[slot] = out_data;
    end else if (taken >= reset_edge) begin
      expect_kind[slot] = EXPECT_IDLE;
    end else begin
      expect_kind[slot] = EXPECT_NONE;
    end
  endfunction

  always @(negedge clk) begin
    longint taken;
    logic [7:0] valid;
    logic [383:0] data;
    taken = clk_edges + 1;
    choose_input(taken, valid, data);
    adc_valid = valid;
    adc_data = data;
    plan_output(taken, valid, data);
  end

  // outputs are checked at a strobe just before the edge that samples them

  function automatic void report_output(longint edge_number, int slot);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PHASES; p++) begin
        logic signed [13:0] expected = expect_data[slot][56 * c + 14 * p +: 14];
        logic signed [13:0] got = ddc_data[56 * c + 14 * p +: 14];
        if (expected !== got || (p == 0 && expect_valid[slot][c] !== ddc_valid[c]))
          fail($sformatf("output at edge S+%0d (block %0d cycle %0d), %s: expected valid %b data %0d, got valid %b data %0d",
                         edge_number - start_edge, (edge_number - start_edge) / BLOCK_CYCLES,
                         (edge_number - start_edge) % BLOCK_CYCLES, lane_name(c, p),
                         expect_valid[slot][c], expected, ddc_valid[c], got));
      end
    end
  endfunction

  always @(posedge clk_sample) begin
    longint edge_number;
    int slot;
    edge_number = clk_edges + 1;
    slot = int'(edge_number % 32);
    case (expect_kind[slot])
      EXPECT_IDLE: begin
        if ($isunknown(ddc_valid))
          fail("ddc_valid unknown after reset");
        else if (ddc_valid != '0)
          fail($sformatf("ddc_valid %b at edge %0d, expected low during and after a compute reset", ddc_valid, edge_number));
        else if (ddc_data != '0)
          fail($sformatf("ddc_data not zero at edge %0d, during or after a compute reset", edge_number));
      end
      EXPECT_EXACT: begin
        compared_edges++;
        compared_samples += CHANNELS * PHASES;
        compared_valid_samples += PHASES * $countones(expect_valid[slot]);
        if ($isunknown(ddc_valid))
          fail("ddc_valid unknown after reset");
        if ({ddc_valid, ddc_data} !== {expect_valid[slot], expect_data[slot]}) begin
          output_mismatches++;
          if (output_mismatches <= 4)
            report_output(edge_number, slot);
        end
        if (measure_throughput && ddc_valid != '0) begin
          if (first_valid_time < 0.0)
            first_valid_time = $realtime;
          last_valid_time = $realtime;
          valid_lanes += $countones(ddc_valid);
        end
      end
      default: ;
    endcase
    if (measure_markers) begin
      for (int lane = 0; lane < CHANNELS * PHASES; lane++) begin
        logic signed [13:0] value;
        value = ddc_data[14 * lane +: 14];
        if (value != 0 && seen_edge[lane] == NEVER) begin
          seen_edge[lane] = edge_number;
          seen_value[lane] = int'(value);
        end
      end
    end
  end

  // bus protocol monitor

  always @(posedge hclk_sample) begin
    if (ahb_hresetn !== 1'b1) begin
      bus_data_phase = 1'b0;
      bus_error_pending = 1'b0;
      fabric_low_strobes++;
      // the assertion passes a two-flop synchronizer
      if (fabric_low_strobes > 3) begin
        bus_judged = 1'b1;
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("ahb_hreadyout or ahb_hresp unknown during the fabric reset");
      end
    end else begin
      fabric_low_strobes = 0;
      if (bus_judged) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          fail("ahb_hreadyout or ahb_hresp unknown");
        end else if (bus_error_pending) begin
          if (!(ahb_hreadyout && ahb_hresp))
            fail("ERROR response not completed in its second cycle");
          bus_error_pending = 1'b0;
          bus_data_phase = 1'b0;
        end else if (bus_data_phase) begin
          if (ahb_hresp && !ahb_hreadyout)
            bus_error_pending = 1'b1;
          else if (ahb_hresp)
            fail("ERROR response without its first cycle");
          else if (ahb_hreadyout)
            bus_data_phase = 1'b0;
        end else if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("slave answers hreadyout %b hresp %b with no transfer in progress", ahb_hreadyout, ahb_hresp));
        end
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready)
        bus_data_phase = 1'b1;
    end
  end

  // bus master

  task automatic bus_align();
    if (!(hclk == 1'b0 && $realtime == hclk_fall_time))
      @(negedge hclk);
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    ahb_hwrite = random32() % 2 == 1;
    ahb_hsize = 3'(random32());
  endtask

  task automatic bus_hung(string what);
    fail($sformatf("%s: no response after %0d hclk cycles", what, BUS_TIMEOUT_CYCLES));
    finish_run();
  endtask

  // drives at the hclk fall and samples at the strobe before the rise. A fabric reset
  // cuts the transfer off at once.
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output bus_status_t status, output logic [31:0] rdata);
    int cycles = 0;
    rdata = '0;
    bus_align();
    if (ahb_hresetn !== 1'b1) begin
      status = BUS_CUT;
      return;
    end
    bus_accesses++;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      @(posedge hclk_sample);
      if (ahb_hresetn !== 1'b1) begin
        bus_idle();
        status = BUS_CUT;
        return;
      end
      if (ahb_hready === 1'b1)
        break;
      if (++cycles > BUS_TIMEOUT_CYCLES)
        bus_hung($sformatf("address phase at 0x%03h", address));
      @(negedge hclk);
    end
    bus_taken_time = next_hclk_rise;
    @(negedge hclk);
    bus_idle();
    ahb_hwdata = write ? wdata : random32();
    forever begin
      @(posedge hclk_sample);
      if (ahb_hresetn !== 1'b1) begin
        status = BUS_CUT;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (++cycles > BUS_TIMEOUT_CYCLES)
        bus_hung($sformatf("%s at 0x%03h", write ? "write" : "read", address));
      @(negedge hclk);
    end
    status = (ahb_hresp === 1'b1) ? BUS_ERROR : BUS_OKAY;
    rdata = ahb_hrdata;
    bus_done_time = next_hclk_rise;
    if (!write && status == BUS_ERROR && rdata !== '0)
      fail($sformatf("read of 0x%03h ended with ERROR and hrdata 0x%08h, not zero", address, rdata));
    @(negedge hclk);
    ahb_hwdata = random32();
  endtask

  // second address phase in the first data phase
  task automatic bus_pair(input bit write0, input logic [11:0] address0, input logic [31:0] wdata0,
                          input bit write1, input logic [11:0] address1, input logic [31:0] wdata1,
                          output bus_status_t status0, output logic [31:0] rdata0,
                          output bus_status_t status1, output logic [31:0] rdata1);
    int cycles = 0;
    bus_align();
    bus_accesses += 2;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address0;
    ahb_hwrite = write0;
    ahb_hsize = 3'b010;
    @(posedge hclk_sample);
    if (ahb_hready !== 1'b1)
      fail("slave not ready for the first of two pipelined transfers");
    @(negedge hclk);
    ahb_haddr = address1;
    ahb_hwrite = write1;
    ahb_hwdata = write0 ? wdata0 : random32();
    forever begin
      @(posedge hclk_sample);
      if (ahb_hreadyout === 1'b1)
        break;
      if (++cycles > BUS_TIMEOUT_CYCLES)
        bus_hung("first of two pipelined transfers");
      @(negedge hclk);
    end
    status0 = (ahb_hresp === 1'b1) ? BUS_ERROR : BUS_OKAY;
    rdata0 = ahb_hrdata;
    @(negedge hclk);
    bus_idle();
    ahb_hwdata = write1 ? wdata1 : random32();
    forever begin
      @(posedge hclk_sample);
      if (ahb_hreadyout === 1'b1)
        break;
      if (++cycles > BUS_TIMEOUT_CYCLES)
        bus_hung("second of two pipelined transfers");
      @(negedge hclk);
    end
    status1 = (ahb_hresp === 1'b1) ? BUS_ERROR : BUS_OKAY;
    rdata1 = ahb_hrdata;
    bus_done_time = next_hclk_rise;
    @(negedge hclk);
    ahb_hwdata = random32();
  endtask

  function automatic string status_name(bus_status_t status);
    case (status)
      BUS_OKAY: return "OKAY";
      BUS_ERROR: return "ERROR";
      BUS_CUT: return "cut off by the fabric reset";
      default: return "no response";
    endcase
  endfunction

  // register access against the model

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bus_status_t expected;
    bus_status_t status;
    logic [31:0] unused;
    wait_block_window(16, 225);
    expected = model.expected_status(1'b1, address, 3'b010, data);
    bus_transfer(1'b1, address, data, 3'b010, status, unused);
    if (status != expected)
      fail($sformatf("write 0x%08h to 0x%03h ended %s, expected %s", data, address, status_name(status), status_name(expected)));
    if (status == BUS_OKAY)
      model.write(address, data, edge_at(bus_done_time));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bus_status_t expected;
    bus_status_t status;
    logic [31:0] wanted;
    logic [31:0] mask;
    wait_block_window(16, 225);
    expected = model.expected_status(1'b0, address, 3'b010, '0);
    bus_transfer(1'b0, address, '0, 3'b010, status, value);
    if (status != expected)
      fail($sformatf("read of 0x%03h ended %s, expected %s", address, status_name(status), status_name(expected)));
    if (status == BUS_OKAY) begin
      wanted = model.read(address);
      // busy is checked only where its value is fixed
      mask = (address == STATUS_OFFSET) ? ~(32'd1 << STATUS_BUSY) : '1;
      if (((value ^ wanted) & mask) != '0)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, value, wanted));
    end
  endtask

  task automatic register_check(input logic [11:0] address);
    logic [31:0] unused;
    register_read(address, unused);
  endtask

  task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, input bus_status_t expected);
    bus_status_t status;
    logic [31:0] unused;
    bus_transfer(write, address, data, size, status, unused);
    if (status != expected)
      fail($sformatf("%s of 0x%03h with size %0d ended %s, expected %s", write ? "write" : "read",
                     address, size, status_name(status), status_name(expected)));
  endtask

  task automatic wait_block_window(int low, int high);
    int cycle;
    bus_align();
    forever begin
      if (edge_at(next_hclk_rise) >= start_edge) begin
        cycle = block_cycle_at(next_hclk_rise);
        if (cycle >= low && cycle <= high)
          break;
      end
      @(negedge hclk);
    end
  endtask

  task automatic wait_until_edge(longint edge_number);
    while (clk_edges < edge_number)
      @(posedge clk);
  endtask

  task automatic wait_until_time(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // the hclk side may answer ERROR until it has seen the end of the compute reset
  task automatic wait_compute_seen();
    wait_until_time(release_time + FABRIC_SEEN_CYCLES * hclk_period);
    bus_align();
  endtask

  // resets

  // asserted before the next clk edge, released at a clk fall
  task automatic compute_reset(int length);
    longint assertion;
    @(posedge clk);
    assertion = clk_edges + 1;
    reset_edge = assertion;
    start_edge = NEVER;
    model.reset(NEVER);
    for (longint e = assertion; e < assertion + LATENCY; e++)
      expect_kind[int'(e % 32)] = EXPECT_NONE;
    #((0.05 + 0.8 * random_fraction()) * clk_period);
    rst_n = 1'b0;
    wait_until_edge(assertion + length - 1);
    start_edge = assertion + length + START_DELAY;
    model.start_edge = start_edge;
    release_time = edge_time(assertion + length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // asserted now, released at an hclk fall
  task automatic fabric_reset(int length);
    ahb_hresetn = 1'b0;
    bus_idle();
    repeat (length) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(posedge clk);
    reset_edge = 1;
    start_edge = clk_edges + 1 + START_DELAY;
    model.reset(start_edge);
    release_time = edge_time(clk_edges + 1);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_traffic(int percent_low, int percent_high, int bits_low, int bits_high);
    for (int c = 0; c < CHANNELS; c++) begin
      valid_percent[c] = random_range(percent_low, percent_high);
      amplitude[c] = random_range(bits_low, bits_high);
    end
  endtask

  task automatic load_random_coefficients(int bits);
    for (int tile = 0; tile < CHANNELS; tile++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int tap = 1; tap <= TAPS; tap++)
          register_write(coef_offset(tile, phase, tap), (random32() & 32'hFFFF_F000) | 32'(12'(random_sample(bits))));
    wait_block_window(32, 160);
    register_write(CMD_OFFSET, 32'h1);
  endtask

  // generated cases

  function automatic int count_lines(string path, int width);
    int file;
    int lines = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) != 0) begin
      int length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r"))
        length--;
      if (length != width) begin
        $fclose(file);
        return -2 - lines;
      end
      lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int widths [4] = '{8, 98, 114, 28};
    string files [4] = '{"length.hex", "stim.hex", "expect.hex", "bus.hex"};
    int lines [4];
    for (int k = 0; k < 4; k++) begin
      lines[k] = count_lines({folder, files[k]}, widths[k]);
      if (lines[k] == -1)
        fail({"missing case file ", folder, files[k]});
      else if (lines[k] < -1)
        fail($sformatf("%s%s: line %0d is not %0d hex digits", folder, files[k], -1 - lines[k], widths[k]));
    end
    if (error_count > 0)
      finish_run();
    $readmemh({folder, "length.hex"}, length_memory);
    case_lines = int'(length_memory[0]);
    if (lines[0] != 1 || case_lines < 1 || case_lines > MAXIMUM_LINES || lines[1] != case_lines || lines[2] != case_lines)
      fail($sformatf("case %s: length %0d does not match %0d stimulus and %0d expected lines", name, case_lines, lines[1], lines[2]));
    if (lines[3] < 1 || lines[3] > MAXIMUM_OPERATIONS)
      fail($sformatf("case %s: %0d bus lines", name, lines[3]));
    if (error_count > 0)
      finish_run();
    $readmemh({folder, "stim.hex"}, stim_memory, 0, case_lines - 1);
    $readmemh({folder, "expect.hex"}, expect_memory, 0, case_lines - 1);
    $readmemh({folder, "bus.hex"}, bus_memory, 0, lines[3] - 1);
    bus_operations = -1;
    for (int k = 0; k < lines[3]; k++) begin
      if (bus_memory[k][83:80] == 4'd0) begin
        bus_operations = k;
        break;
      end
    end
    if (bus_operations < 0) begin
      fail($sformatf("case %s: bus list has no closing line", name));
      finish_run();
    end
  endtask

  task automatic run_bus_schedule();
    for (int k = 0; k < bus_operations; k++) begin
      logic [23:0] start = bus_memory[k][111:88];
      logic [3:0] flags = bus_memory[k][87:84];
      logic [3:0] kind = bus_memory[k][83:80];
      logic [15:0] address = bus_memory[k][79:64];
      logic [31:0] data = bus_memory[k][63:32];
      logic [31:0] mask = bus_memory[k][31:0];
      realtime earliest = edge_time(start_edge + longint'(start));
      realtime deadline = edge_time(start_edge + BLOCK_CYCLES * (longint'(start) / BLOCK_CYCLES + 1));
      bus_status_t status;
      logic [31:0] rdata;
      bit write = kind == 4'd1 || kind == 4'd3;
      bus_status_t expected = (kind <= 4'd2) ? BUS_OKAY : BUS_ERROR;
      if (kind > 4'd4 || address[15:12] != 4'h0) begin
        fail($sformatf("bus operation %0d: kind %0d at 0x%04h is not a valid operation", k, kind, address));
        continue;
      end
      if (earliest < release_time + FABRIC_SEEN_CYCLES * hclk_period)
        earliest = release_time + FABRIC_SEEN_CYCLES * hclk_period;
      bus_align();
      while (next_hclk_rise < earliest)
        @(negedge hclk);
      bus_transfer(write, address[11:0], data, 3'b010, status, rdata);
      if (status != expected)
        fail($sformatf("bus operation %0d (%s 0x%03h at S+%0d): ended %s, expected %s", k, write ? "write" : "read",
                       address[11:0], start, status_name(status), status_name(expected)));
      else if (kind == 4'd2 && ((rdata ^ data) & mask) != '0)
        fail($sformatf("bus operation %0d (read 0x%03h at S+%0d): got 0x%08h, expected 0x%08h under mask 0x%08h",
                       k, address[11:0], start, rdata, data, mask));
      if (flags[0] && bus_done_time >= deadline)
        fail($sformatf("bus schedule overrun: operation %0d (0x%03h at S+%0d) ended at S+%0d", k, address[11:0],
                       start, edge_at(bus_done_time) - start_edge));
    end
  endtask

  // generated cases, every output bit in every cycle and every bus response: quiet keeps a
  // quiet channel's coefficients near their true values (reviews R1, D1, D2), load lands COEF
  // writes made during a sweep intact and commits a loaded set (R6, D3), snapshot reads zero
  // before the first update and keeps the latched high half across a sweep, with and without
  // freeze (R2, R5, D5)
  task automatic run_case(string name);
    load_case(name);
    watchdog_ns = (case_lines + 6000) * clk_period;
    source_is_case = 1'b1;
    adc_mode = ADC_CASE;
    measure_throughput = name == "workload";
    power_up();
    run_bus_schedule();
    wait_until_edge(start_edge + case_lines + LATENCY + 1);
    if (measure_throughput) begin
      if (valid_lanes == 0)
        fail("no valid output to measure throughput from");
      else
        $display("FIGURE gsps %0.3f", real'(valid_lanes) * PHASES / (last_valid_time - first_valid_time + clk_period));
    end
  endtask

  // latency: a marker per channel and phase, then random traffic with gaps, before and after
  // a loaded coefficient set

  task automatic run_latency();
    bit all_equal = 1'b1;
    longint measured [CHANNELS * PHASES];
    power_up();
    wait_until_edge(start_edge + 16);
    foreach (seen_edge[lane])
      seen_edge[lane] = NEVER;
    @(posedge clk);
    marker_base = clk_edges + 4;
    measure_markers = 1'b1;
    adc_mode = ADC_MARKER;
    wait_until_edge(marker_base + 4 * CHANNELS * PHASES + 2 * LATENCY);
    measure_markers = 1'b0;
    for (int lane = 0; lane < CHANNELS * PHASES; lane++) begin
      longint taken = marker_base + 4 * lane;
      int expected = 4 * marker_value(lane);
      string name = lane_name(lane / PHASES, lane % PHASES);
      if (seen_edge[lane] == NEVER) begin
        fail($sformatf("marker on %s never reached ddc_data", name));
        all_equal = 1'b0;
        continue;
      end
      measured[lane] = seen_edge[lane] - taken;
      $display("latency %s: %0d cycles", name, measured[lane]);
      if (measured[lane] != LATENCY || seen_value[lane] != expected) begin
        fail($sformatf("marker on %s: taken at edge %0d, seen at edge %0d as %0d; expected latency %0d and value %0d",
                       name, taken, seen_edge[lane], seen_value[lane], LATENCY, expected));
        all_equal = 1'b0;
      end
    end
    if (all_equal)
      $display("latency %0d cycles on every channel and phase", measured[0]);
    set_traffic(40, 100, 3, 12);
    adc_mode = ADC_RANDOM;
    wait_until_edge(clk_edges + 400);
    load_random_coefficients(12);
    wait_until_edge(model.commit_edge(model.block_of(clk_edges) + 1) + 300);
    set_traffic(10, 60, 8, 12);
    wait_until_edge(clk_edges + 300);
  endtask

  function automatic logic [31:0] extend(logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  task automatic wait_snapshots(int count);
    bus_align();
    while (model.snap_count < count)
      @(negedge hclk);
    wait_block_window(200, 220);
  endtask

  task automatic wait_sweeps(int count);
    bus_align();
    while (model.sweeps < count)
      @(negedge hclk);
    wait_block_window(200, 220);
  endtask

  task automatic check_all_coefficients();
    for (int tile = 0; tile < CHANNELS; tile++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int tap = 1; tap <= TAPS; tap++)
          register_check(coef_offset(tile, phase, tap));
  endtask

  task automatic check_all_snapshots(int high_every);
    for (int word = 0; word < CHANNELS * PHASES * SLOTS; word++) begin
      register_check(snap_offset(word / 16, (word / 4) % 4, word % 4, 0));
      if (word % high_every == 0)
        register_check(snap_offset(word / 16, (word / 4) % 4, word % 4, 1));
    end
    if (TAPS == 4) begin
      for (int word = 0; word < CHANNELS * PHASES; word++) begin
        register_check(power_offset(word / 4, word % 4, 0));
        if (word % high_every == 0)
          register_check(power_offset(word / 4, word % 4, 1));
      end
    end
  endtask

  task automatic check_busy(bit expected, string where);
    bus_status_t status;
    logic [31:0] value;
    bus_transfer(1'b0, STATUS_OFFSET, '0, 3'b010, status, value);
    if (status != BUS_OKAY)
      fail($sformatf("STATUS read %s ended %s", where, status_name(status)));
    else if (value[STATUS_BUSY] != expected)
      fail($sformatf("STATUS.BUSY is %b %s, expected %b", value[STATUS_BUSY], where, expected));
  endtask

  // regs: reset values with a zero snapshot before the first update (review R2), read and
  // write behaviour, decode errors, the bus protocol, waits while busy, loads (D3) and
  // adaptation periods with freeze
  task automatic run_regs();
    logic [11:0] unmapped [$] = '{12'h018, 12'h01C, 12'h100, 12'h3FC, 12'h600, 12'h7FC,
                                  12'hD00, 12'hDFC, 12'hE00, 12'hFFC};
    logic [11:0] misaligned [6] = '{12'h005, 12'h006, 12'h007, 12'h009, 12'h401, 12'h802};
    logic [2:0] sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    logic [31:0] rdata0;
    logic [31:0] rdata1;
    bus_status_t status0;
    bus_status_t status1;
    int load_block;
    int snapshots;
    if (TAPS < 4) begin
      unmapped.push_back(coef_offset(0, 0, 4));
      unmapped.push_back(coef_offset(7, 3, 4));
      unmapped.push_back(12'hC00);
      unmapped.push_back(12'hCFC);
    end
    power_up();
    set_traffic(60, 100, 4, 12);
    adc_mode = ADC_RANDOM;
    wait_compute_seen();

    // zero sweep
    check_busy(1'b1, "during the zero sweep");
    register_check(CTRL_OFFSET);
    if (bus_done_time <= edge_time(start_edge + ZERO_SWEEP_CYCLES))
      fail("CTRL read completed before the zero sweep ended");
    check_busy(1'b0, "after the zero sweep");

    // reset values
    register_check(snap_offset(5, 2, 1, 1));
    for (int k = 0; k < 6; k++)
      register_check(12'(4 * k));
    check_all_coefficients();
    check_all_snapshots(8);

    // read and write
    register_write(CTRL_OFFSET, 32'hFFFF_FFFC);
    register_check(CTRL_OFFSET);
    register_write(CTRL_OFFSET, 32'h0000_0002);
    register_check(CTRL_OFFSET);
    register_write(CTRL_OFFSET, 32'h0000_0000);
    register_write(CONFIG_OFFSET, 32'hFFFF_FFFF);
    register_check(CONFIG_OFFSET);
    register_write(CONFIG_OFFSET, 32'hA5A5_A5A5);
    register_check(CONFIG_OFFSET);
    register_write(CMD_OFFSET, 32'hFFFF_FFFE);
    register_check(CMD_OFFSET);
    register_write(coef_offset(0, 0, 1), 32'h0000_0800);
    register_write(coef_offset(7, 3, 3), 32'hFFFF_F7FF);
    register_check(coef_offset(0, 0, 1));
    register_check(coef_offset(7, 3, 3));
    for (int tile = 0; tile < CHANNELS; tile++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int tap = 1; tap <= TAPS; tap++)
          register_write(coef_offset(tile, phase, tap), random32());
    check_all_coefficients();

    // errors without effect
    expect_access(1'b1, ID_OFFSET, 32'h0, 3'b010, BUS_ERROR);
    expect_access(1'b1, STATUS_OFFSET, 32'hFFFF_FFFF, 3'b010, BUS_ERROR);
    expect_access(1'b1, SNAP_COUNT_OFFSET, 32'hFFFF_FFFF, 3'b010, BUS_ERROR);
    expect_access(1'b1, snap_offset(0, 0, 0, 0), 32'h1234_5678, 3'b010, BUS_ERROR);
    expect_access(1'b1, snap_offset(7, 3, 3, 1), 32'h1234_5678, 3'b010, BUS_ERROR);
    foreach (unmapped[k]) begin
      expect_access(1'b0, unmapped[k], '0, 3'b010, BUS_ERROR);
      expect_access(1'b1, unmapped[k], 32'hFFFF_FFFF, 3'b010, BUS_ERROR);
    end
    foreach (sizes[k]) begin
      expect_access(1'b1, CTRL_OFFSET, 32'h1, sizes[k], BUS_ERROR);
      expect_access(1'b0, ID_OFFSET, '0, sizes[k], BUS_ERROR);
    end
    foreach (misaligned[k]) begin
      expect_access(1'b1, misaligned[k], 32'h0000_0001, 3'b010, BUS_ERROR);
      expect_access(1'b0, misaligned[k], '0, 3'b010, BUS_ERROR);
    end
    register_check(ID_OFFSET);
    register_check(CTRL_OFFSET);
    register_check(CONFIG_OFFSET);
    register_check(snap_offset(0, 0, 0, 0));

    // IDLE, BUSY, no hsel, hready low
    bus_align();
    for (int k = 0; k < 6; k++) begin
      ahb_hsel = k != 4;
      ahb_htrans = (k < 2) ? 2'b00 : (k < 4) ? 2'b01 : 2'b10;
      ahb_haddr = CONFIG_OFFSET;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      hready_held_low = k == 5;
      ahb_hwdata = 32'h0000_1F1F;
      @(posedge hclk_sample);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("htrans %b with hsel %b: slave answered hreadyout %b hresp %b, expected a zero-wait OKAY",
                       ahb_htrans, ahb_hsel, ahb_hreadyout, ahb_hresp));
      @(negedge hclk);
    end
    hready_held_low = 1'b0;
    bus_idle();
    repeat (2) @(negedge hclk);
    register_check(CONFIG_OFFSET);

    // pipelined transfers
    wait_block_window(16, 225);
    bus_pair(1'b1, CONFIG_OFFSET, 32'h0000_0203, 1'b0, CONFIG_OFFSET, '0, status0, rdata0, status1, rdata1);
    if (status0 != BUS_OKAY || status1 != BUS_OKAY || rdata1 != 32'h0000_0203)
      fail($sformatf("CONFIG write then read, pipelined: %s, %s with 0x%08h", status_name(status0), status_name(status1), rdata1));
    model.write(CONFIG_OFFSET, 32'h0000_0203, edge_at(bus_done_time));
    bus_pair(1'b1, coef_offset(1, 1, 1), 32'h0000_0123, 1'b1, coef_offset(1, 1, 2), 32'h0000_0ABC,
             status0, rdata0, status1, rdata1);
    if (status0 != BUS_OKAY || status1 != BUS_OKAY)
      fail("two pipelined COEF writes did not both end OKAY");
    model.write(coef_offset(1, 1, 1), 32'h0000_0123, edge_at(bus_done_time));
    model.write(coef_offset(1, 1, 2), 32'h0000_0ABC, edge_at(bus_done_time));
    bus_pair(1'b0, 12'h018, '0, 1'b0, ID_OFFSET, '0, status0, rdata0, status1, rdata1);
    if (status0 != BUS_ERROR || status1 != BUS_OKAY || rdata1 != ID_VALUE)
      fail($sformatf("unmapped read then ID read, pipelined: %s, %s with 0x%08h", status_name(status0), status_name(status1), rdata1));
    register_check(coef_offset(1, 1, 1));
    register_check(coef_offset(1, 1, 2));

    // load, then ID and STATUS while busy
    register_write(CMD_OFFSET, 32'h0000_0001);
    load_block = model.load_block;
    check_busy(1'b1, "after a load");
    if (bus_done_time - bus_taken_time > 8 * hclk_period)
      fail("STATUS read waited while busy");
    register_check(ID_OFFSET);
    if (bus_done_time - bus_taken_time > 8 * hclk_period)
      fail("ID read waited while busy");

    // load and COEF write while busy
    register_write(CMD_OFFSET, 32'h0000_0001);
    if (bus_done_time < edge_time(model.commit_edge(load_block) - 8))
      fail("a load while busy did not wait for the commit");
    load_block = model.load_block;
    register_write(coef_offset(2, 1, 3), 32'h0000_0555);
    if (bus_done_time < edge_time(model.commit_edge(load_block) - 8))
      fail("a COEF write while busy did not wait for the commit");
    register_check(coef_offset(2, 1, 3));

    // two-block periods, load refused
    register_write(CONFIG_OFFSET, {16'h0, 8'd1, 3'b0, 5'd9});
    register_write(CTRL_OFFSET, 32'h0000_0001);
    register_write(CMD_OFFSET, 32'h0000_0001);
    wait_snapshots(1);
    register_check(STATUS_OFFSET);
    register_check(SNAP_COUNT_OFFSET);
    for (int tile = 0; tile < CHANNELS; tile++) begin
      register_check(coef_offset(tile, (tile + 1) % PHASES, 1 + tile % TAPS));
      register_check(snap_offset(tile, tile % PHASES, tile % SLOTS, 0));
      register_check(snap_offset(tile, tile % PHASES, tile % SLOTS, 1));
    end
    register_check(snap_offset(3, 2, 0, 0));
    register_check(snap_offset(6, 1, 3, 1));

    // freeze over one update
    register_write(CTRL_OFFSET, 32'h0000_0003);
    snapshots = model.sweeps;
    wait_sweeps(snapshots + 1);
    register_check(STATUS_OFFSET);
    register_check(SNAP_COUNT_OFFSET);
    register_check(snap_offset(4, 1, 2, 0));
    register_write(CONFIG_OFFSET, {16'h0, 8'd0, 3'b0, 5'd17});
    register_write(CTRL_OFFSET, 32'h0000_0001);
    snapshots = model.snap_count;
    wait_snapshots(snapshots + 2);
    register_check(STATUS_OFFSET);
    register_check(SNAP_COUNT_OFFSET);

    // period abandoned
    register_write(CTRL_OFFSET, 32'h0000_0000);
    wait_until_edge(model.commit_edge(model.block_of(clk_edges) + 1));
    register_check(STATUS_OFFSET);
    check_busy(1'b0, "with ADAPT clear and no load");
    check_all_coefficients();
    check_all_snapshots(4);
  endtask

  // fabric reset asserted in each hclk cycle of a transfer and held for its minimum length,
  // then a read or a write of another word in the first cycle after it (reviews R4 and D4)
  task automatic fabric_reset_sweep();
    for (int cycle = seed % 2; cycle <= 13; cycle += 2) begin
      logic [11:0] address = coef_offset(cycle % CHANNELS, (cycle / 2) % PHASES, 1 + cycle % TAPS);
      logic [11:0] other = coef_offset((cycle + 4) % CHANNELS, (cycle / 2 + 1) % PHASES, 1 + cycle % TAPS);
      logic [31:0] fresh = extend(12'(random32()));
      logic [31:0] old_value = model.read(address);
      logic [31:0] new_value = extend(~old_value[11:0]);
      logic [31:0] other_value = extend(old_value[11:0] ^ 12'h5A5);
      bit write = cycle % 3 != 2;
      bus_status_t status;
      bus_status_t first_status;
      logic [31:0] rdata;
      logic [31:0] value;
      realtime first_rise;
      register_write(other, other_value);
      move_hclk_phase();
      wait_block_window(16, 200);
      first_rise = next_hclk_rise;
      fork
        bus_transfer(write, address, new_value, 3'b010, status, rdata);
        begin
          wait_until_time(first_rise + (cycle - 1 + 0.1 + 0.8 * random_fraction()) * hclk_period);
          fabric_reset(8);
        end
      join
      if (status == BUS_ERROR)
        fail($sformatf("transfer cut by a fabric reset in its cycle %0d ended ERROR", cycle));
      first_rise = next_hclk_rise;
      bus_transfer(cycle % 4 >= 2, other, fresh, 3'b010, first_status, value);
      if (bus_taken_time != first_rise)
        fail("transfer not taken in the first cycle after the fabric reset");
      if (first_status != BUS_OKAY)
        fail($sformatf("%s in the first cycle after the fabric reset ended %s", cycle % 4 >= 2 ? "write" : "read",
                       status_name(first_status)));
      else if (cycle % 4 < 2 && value != other_value)
        fail($sformatf("read in the first cycle after the fabric reset returned 0x%08h, not 0x%08h", value, other_value));
      if (cycle % 4 >= 2)
        model.write(other, fresh, edge_at(bus_done_time));
      register_check(other);
      bus_transfer(1'b0, address, '0, 3'b010, first_status, value);
      if (first_status != BUS_OKAY)
        fail($sformatf("read after the fabric reset ended %s", status_name(first_status)));
      if (write && status == BUS_OKAY && value != new_value)
        fail($sformatf("write completed before the fabric reset, but the word reads 0x%08h, not 0x%08h", value, new_value));
      else if (write && value != new_value && value != old_value)
        fail($sformatf("write cut by the fabric reset in cycle %0d left 0x%08h, neither 0x%08h nor 0x%08h",
                       cycle, value, old_value, new_value));
      else if (!write && value != old_value)
        fail($sformatf("read cut by the fabric reset changed the word to 0x%08h", value));
      model.write(address, value, edge_at(bus_done_time));
      register_write(address, random32());
      register_check(address);
      wait_until_edge(clk_edges + 40);
      register_check(address);
    end
  endtask

  // compute reset asserted in each clk cycle of a COEF write and after it, then a write or a
  // read of another word in the first hclk cycle after R; nothing is replayed (reviews R4, D4)
  task automatic compute_reset_sweep();
    for (int step = seed % 2; step <= 24; step += 2) begin
      logic [11:0] in_flight = coef_offset(step % CHANNELS, step % PHASES, 1 + step % TAPS);
      logic [11:0] first = coef_offset((step + 3) % CHANNELS, (step + 1) % PHASES, 1 + (step + 1) % TAPS);
      bus_status_t status;
      bus_status_t first_status;
      logic [31:0] unused;
      realtime first_rise;
      realtime in_flight_done;
      move_hclk_phase();
      wait_block_window(70, 200);
      first_rise = next_hclk_rise;
      fork
        begin
          bus_transfer(1'b1, in_flight, 32'h0000_0A5A + 32'(step), 3'b010, status, unused);
          in_flight_done = bus_done_time;
        end
        begin
          wait_until_time(first_rise + ((step - 2) * 0.8 + 0.6 * random_fraction()) * clk_period);
          compute_reset(8);
        end
      join
      if (status != BUS_OKAY && status != BUS_ERROR)
        fail($sformatf("write cut by a compute reset at step %0d ended %s", step, status_name(status)));
      else if (in_flight_done > release_time + FABRIC_SEEN_CYCLES * hclk_period)
        fail($sformatf("write cut by a compute reset at step %0d ended %s after the reset was over", step, status_name(status)));
      bus_align();
      while (next_hclk_rise < release_time)
        @(negedge hclk);
      first_rise = next_hclk_rise;
      bus_transfer(step % 4 < 2, first, 32'h0000_0321 + 32'(step), 3'b010, first_status, unused);
      if (bus_taken_time != first_rise)
        fail("transfer not taken in the first hclk cycle after the compute reset");
      if (first_status == BUS_OKAY) begin
        if (step % 4 < 2)
          model.write(first, 32'h0000_0321 + 32'(step), edge_at(bus_done_time));
        else if (unused != '0)
          fail($sformatf("read in the first hclk cycle after the compute reset returned 0x%08h, not zero", unused));
        if (bus_done_time <= edge_time(start_edge + ZERO_SWEEP_CYCLES))
          fail("access after the compute reset completed before the zero sweep ended");
      end else if (first_status != BUS_ERROR) begin
        fail($sformatf("access in the first hclk cycle after the compute reset ended %s", status_name(first_status)));
      end
      wait_compute_seen();
      if (next_hclk_rise < edge_time(start_edge + ZERO_SWEEP_CYCLES - 16))
        check_busy(1'b1, "during the zero sweep");
      register_check(in_flight);
      if (first_status != BUS_OKAY && bus_done_time <= edge_time(start_edge + ZERO_SWEEP_CYCLES))
        fail("COEF read after the compute reset completed before the zero sweep ended");
      register_check(first);
      register_check(SNAP_COUNT_OFFSET);
    end
  endtask

  // an ID read cut by a compute reset in each clk cycle ends with ERROR, or with OKAY and
  // the ID value
  task automatic compute_reset_during_read();
    for (int step = seed % 2; step <= 24; step += 2) begin
      bus_status_t status;
      logic [31:0] value;
      realtime first_rise;
      move_hclk_phase();
      wait_block_window(70, 200);
      first_rise = next_hclk_rise;
      fork
        bus_transfer(1'b0, ID_OFFSET, '0, 3'b010, status, value);
        begin
          wait_until_time(first_rise + ((step - 2) * 0.8 + 0.6 * random_fraction()) * clk_period);
          compute_reset(8);
        end
      join
      if (status == BUS_OKAY && value != ID_VALUE)
        fail($sformatf("ID read cut by a compute reset at step %0d ended OKAY with 0x%08h", step, value));
      else if (status != BUS_OKAY && status != BUS_ERROR)
        fail($sformatf("ID read cut by a compute reset at step %0d ended %s", step, status_name(status)));
      wait_compute_seen();
    end
  endtask

  // a write that waits for the zero sweep when a second compute reset comes ends with ERROR
  // and is never carried out
  task automatic compute_reset_during_wait();
    for (int step = seed % 2; step < 10; step += 2) begin
      logic [11:0] address = coef_offset(step % CHANNELS, (step + 2) % PHASES, 1 + (step + 2) % TAPS);
      bus_status_t status;
      logic [31:0] unused;
      move_hclk_phase();
      wait_block_window(70, 200);
      compute_reset(8);
      wait_compute_seen();
      fork
        bus_transfer(1'b1, address, 32'h0000_0777 ^ 32'(step), 3'b010, status, unused);
        begin
          wait_until_time($realtime + (4.0 + 2.3 * step + random_fraction()) * clk_period);
          compute_reset(8);
        end
      join
      if (status != BUS_ERROR)
        fail($sformatf("write waiting for the zero sweep ended %s across a compute reset", status_name(status)));
      wait_compute_seen();
      register_check(address);
      wait_until_edge(clk_edges + 40);
      register_check(address);
    end
  endtask

  // a write that waits behind a load when a fabric reset comes is abandoned
  task automatic fabric_reset_during_wait();
    for (int step = seed % 2; step < 4; step += 2) begin
      logic [11:0] address = coef_offset((step + 5) % CHANNELS, step % PHASES, 1 + step % TAPS);
      logic [31:0] old_value = model.read(address);
      bus_status_t status;
      logic [31:0] unused;
      move_hclk_phase();
      register_write(CMD_OFFSET, 32'h1);
      fork
        bus_transfer(1'b1, address, extend(~old_value[11:0]), 3'b010, status, unused);
        begin
          wait_until_time($realtime + (3.0 + 4.0 * step + random_fraction()) * hclk_period);
          fabric_reset(8);
        end
      join
      if (status != BUS_CUT)
        fail($sformatf("write waiting behind a load ended %s before the fabric reset", status_name(status)));
      register_check(address);
      wait_until_edge(clk_edges + 40);
      register_check(address);
    end
  endtask

  // every access while the compute domain is held in reset ends with ERROR
  task automatic long_compute_reset();
    realtime last_done;
    move_hclk_phase();
    wait_block_window(70, 200);
    fork
      compute_reset(60);
      begin
        wait_until_time($realtime + 24 * clk_period);
        expect_access(1'b0, ID_OFFSET, '0, 3'b010, BUS_ERROR);
        expect_access(1'b1, CONFIG_OFFSET, 32'h0000_1F05, 3'b010, BUS_ERROR);
        expect_access(1'b0, coef_offset(0, 0, 1), '0, 3'b010, BUS_ERROR);
        last_done = bus_done_time;
      end
    join
    if (last_done > release_time)
      fail("accesses during a long compute reset outlasted it");
    wait_compute_seen();
    register_check(CONFIG_OFFSET);
    register_check(ID_OFFSET);
  endtask

  // both resets at their minimum lengths, in either order, then an access in the first cycle
  task automatic both_resets();
    for (int k = 0; k < 4; k++) begin
      bus_status_t status;
      logic [31:0] unused;
      logic [31:0] value = {16'h0, 8'h07, 3'b0, 5'(k)};
      realtime first_rise;
      move_hclk_phase();
      wait_block_window(70, 200);
      fork
        begin
          if (k % 2 == 1)
            wait_until_time($realtime + (12.0 + 4.0 * random_fraction()) * clk_period);
          compute_reset(8);
        end
        begin
          if (k % 2 == 0)
            wait_until_time($realtime + 6.0 * random_fraction() * clk_period);
          fabric_reset(8);
        end
      join
      bus_align();
      while (next_hclk_rise < release_time)
        @(negedge hclk);
      first_rise = next_hclk_rise;
      bus_transfer(k % 2 == 0, CONFIG_OFFSET, value, 3'b010, status, unused);
      if (bus_taken_time != first_rise)
        fail("transfer not taken in the first cycle after both resets");
      if (status == BUS_OKAY && k % 2 == 0)
        model.write(CONFIG_OFFSET, value, edge_at(bus_done_time));
      else if (status == BUS_OKAY && unused != '0)
        fail($sformatf("CONFIG read in the first cycle after both resets returned 0x%08h, not zero", unused));
      else if (status != BUS_OKAY && status != BUS_ERROR)
        fail($sformatf("access in the first cycle after both resets ended %s", status_name(status)));
      wait_compute_seen();
      register_check(CONFIG_OFFSET);
      register_check(coef_offset(1, 2, 3));
    end
  endtask

  // with no valid cycle between a compute reset and a commit, the first samples after it are
  // corrected against a history of zeros, not against the samples taken before the reset.
  // Every coefficient is loaded at half scale or more and the new samples are kept small, so
  // one history copy left uncleared shows at the output without saturating.
  task automatic history_after_reset();
    set_traffic(100, 100, 12, 12);
    adc_mode = ADC_RANDOM;
    wait_until_edge(clk_edges + 20);
    adc_mode = ADC_QUIET;
    compute_reset(8);
    wait_compute_seen();
    for (int tile = 0; tile < CHANNELS; tile++)
      for (int phase = 0; phase < PHASES; phase++)
        for (int tap = 1; tap <= TAPS; tap++) begin
          int magnitude = random_range(1024, 2047);
          register_write(coef_offset(tile, phase, tap), extend(12'(random32() % 2 == 1 ? magnitude : -magnitude)));
        end
    wait_block_window(32, 160);
    register_write(CMD_OFFSET, 32'h1);
    wait_until_edge(model.commit_edge(model.load_block) + 4);
    set_traffic(100, 100, 9, 9);
    adc_mode = ADC_RANDOM;
    wait_until_edge(clk_edges + 40);
    set_traffic(50, 100, 4, 12);
  endtask

  // a compute reset in the middle of a period clears the snapshot, and the first period after
  // it sums only new samples (review R2); high halves come from the latest low-half read
  task automatic mid_period_reset();
    logic [11:0] negative = '0;
    logic [11:0] positive = '0;
    wait_compute_seen();
    register_write(CONFIG_OFFSET, {16'h0, 8'd1, 3'b0, 5'd10});
    register_write(CTRL_OFFSET, 32'h0000_0001);
    wait_snapshots(1);
    foreach (model.snapshot[tile, phase, sum]) begin
      if (sum < TAPS && negative == '0 && model.snapshot[tile][phase][sum] < 0)
        negative = snap_offset(tile, phase, sum, 0);
      if (sum == POWER && positive == '0 && model.snapshot[tile][phase][sum] > 0)
        positive = power_offset(tile, phase, 0);
    end
    if (negative == '0 || positive == '0) begin
      fail("adaptation left no negative correlation or no power to read");
    end else begin
      register_check(negative + 12'd4);
      register_check(negative);
      register_check(negative + 12'd4);
      register_check(positive);
      register_check(negative + 12'd4);
    end
    for (int tile = 0; tile < CHANNELS; tile++) begin
      register_check(snap_offset(tile, (tile + 2) % PHASES, tile % SLOTS, 0));
      register_check(snap_offset(tile, (tile + 2) % PHASES, tile % SLOTS, 1));
      register_check(coef_offset(tile, tile % PHASES, 1 + tile % TAPS));
    end
    register_check(SNAP_COUNT_OFFSET);
    register_check(STATUS_OFFSET);

    bus_align();
    while (model.period_index != 1)
      @(negedge hclk);
    wait_block_window(60, 150);
    compute_reset(8);
    wait_compute_seen();
    check_all_snapshots(8);
    register_check(SNAP_COUNT_OFFSET);
    register_check(STATUS_OFFSET);
    register_check(CTRL_OFFSET);

    register_write(CONFIG_OFFSET, {16'h0, 8'd0, 3'b0, 5'd22});
    register_write(CTRL_OFFSET, 32'h0000_0001);
    wait_snapshots(1);
    for (int tile = 0; tile < CHANNELS; tile++) begin
      register_check(snap_offset(tile, tile % PHASES, (tile + 1) % SLOTS, 0));
      register_check(snap_offset(tile, tile % PHASES, (tile + 1) % SLOTS, 1));
      register_check(power_offset(tile, (tile + 3) % PHASES, 0));
      register_check(coef_offset(tile, (tile + 1) % PHASES, 1 + tile % TAPS));
    end
    register_write(CTRL_OFFSET, 32'h0000_0000);
  endtask

  // resets: each reset alone in mid-traffic, in each cycle of a transfer and at its minimum
  // length, both together, first-cycle accesses (reviews R4, D4), ERROR while the compute
  // domain is in reset, the history after a reset, a mid-period compute reset (R2), known
  // outputs after reset (R3). Odd and even seeds take alternate steps of the sweeps.
  task automatic run_resets();
    power_up();
    set_traffic(50, 100, 4, 12);
    adc_mode = ADC_RANDOM;
    wait_compute_seen();
    for (int tile = 0; tile < CHANNELS; tile++)
      for (int phase = 0; phase < PHASES; phase++)
        register_write(coef_offset(tile, phase, 1 + (tile + phase) % TAPS), extend(12'(random_sample(11))));
    register_write(CMD_OFFSET, 32'h1);
    fabric_reset_sweep();
    fabric_reset_during_wait();
    compute_reset_sweep();
    compute_reset_during_read();
    compute_reset_during_wait();
    long_compute_reset();
    both_resets();
    history_after_reset();
    mid_period_reset();
  endtask

  // back-to-back COEF writes and reads from just after a reset until eight have ended OKAY.
  // Each ends OKAY only if carried out once after the reset, so a write reads back and a
  // read returns its own word, never another transfer's answer (reviews R4, D4).
  task automatic crossing_burst(int round, realtime allowed_until);
    logic [11:0] written [$];
    int okay = 0;
    for (int k = 0; okay < 8; k++) begin
      logic [11:0] address = coef_offset((round + k) % CHANNELS, (round + 3 * k) % PHASES, 1 + k % TAPS);
      logic [31:0] value = extend(12'(16 + 37 * round + 91 * k) | 12'h010);
      bit write = k % 3 != 2;
      bus_status_t status;
      logic [31:0] rdata;
      if (k > 200) begin
        fail($sformatf("crossing round %0d: no transfer ended OKAY after the reset", round));
        return;
      end
      bus_transfer(write, address, value, 3'b010, status, rdata);
      if (status == BUS_OKAY && write) begin
        model.write(address, value, edge_at(bus_done_time));
        written.push_back(address);
        okay++;
      end else if (status == BUS_OKAY) begin
        if (rdata != model.read(address))
          fail($sformatf("crossing round %0d: read of 0x%03h returned 0x%08h, expected 0x%08h",
                         round, address, rdata, model.read(address)));
        okay++;
      end else if (status != BUS_ERROR || bus_taken_time > allowed_until) begin
        fail($sformatf("crossing round %0d: %s of 0x%03h taken at %0.3f ns ended %s",
                       round, write ? "write" : "read", address, bus_taken_time, status_name(status)));
      end
    end
    foreach (written[k])
      register_check(written[k]);
  endtask

  // A register unit that answered a request still high from before its own reset would
  // complete the next transfer with that stale answer. To reach the case, the read starts
  // two hclk cycles late and the reset is asserted at the first clk edge E for which the
  // first hclk rise after E + 4 (where the reset reaches the unit) comes 6 to 6.5 clk
  // periods after E. The plan shows the reset to hclk on time and the request's fall to
  // clk late, so that the unit leaves reset with the request high, then the end of the
  // reset to hclk on time and the stale acknowledge late, at the edge that launches the
  // first transfer after the reset.
  task automatic plan_stale_read();
    realtime assertion;
    realtime first_hclk;
    forever begin
      assertion = edge_time(edge_at($realtime) + 2);
      first_hclk = next_hclk_rise;
      while (first_hclk < assertion + 4.0 * clk_period)
        first_hclk += hclk_period;
      if (first_hclk - assertion >= 6.0 * clk_period && first_hclk - assertion <= 6.5 * clk_period)
        break;
      @(negedge clk);
    end
    sync_plan_time = '{first_hclk + hclk_period, assertion + 13.0 * clk_period,
                       first_hclk + 4.0 * hclk_period, first_hclk + 5.0 * hclk_period};
    sync_plan_late = '{1'b0, 1'b1, 1'b0, 1'b1};
  endtask

  // crossing: a transfer in flight when either reset comes, in each cycle of it, then a
  // burst from the first cycle after the reset. With +sync_late the synchronizers show
  // changes a cycle late at random, and a compute reset that cuts an ID or STATUS read
  // follows plan_stale_read instead.
  task automatic run_crossing();
    power_up();
    set_traffic(50, 100, 4, 12);
    adc_mode = ADC_RANDOM;
    wait_compute_seen();
    for (int round = 0; round < 48; round++) begin
      bit compute = round % 2 == 0;
      int step = (round / 2) % (compute ? 24 : 14);
      bit in_flight_write = round % 4 == 1 || round % 8 == 6;
      logic [11:0] in_flight = (round % 8 == 0) ? ID_OFFSET : (round % 8 == 4) ? STATUS_OFFSET
                                                : coef_offset(round % CHANNELS, step % PHASES, 1 + step % TAPS);
      logic [31:0] old_value = model.read(in_flight);
      logic [31:0] new_value = extend(~old_value[11:0]);
      bus_status_t status;
      logic [31:0] rdata;
      realtime first_rise;
      bit reset_done = 1'b0;
      bit stale_read = compute && sync_jitter && (in_flight == ID_OFFSET || in_flight == STATUS_OFFSET);
      move_hclk_phase();
      wait_block_window(70, 200);
      first_rise = next_hclk_rise;
      fork
        begin
          if (stale_read)
            repeat (2) @(posedge hclk);
          bus_transfer(in_flight_write, in_flight, new_value, 3'b010, status, rdata);
          if (!in_flight_write && status == BUS_OKAY && ((rdata ^ old_value) & ~(32'(in_flight == STATUS_OFFSET) << STATUS_BUSY)) != '0)
            fail($sformatf("crossing round %0d: read of 0x%03h cut by a reset returned 0x%08h, expected 0x%08h",
                           round, in_flight, rdata, old_value));
          wait (reset_done);
          if (compute) begin
            crossing_burst(round, release_time + FABRIC_SEEN_CYCLES * hclk_period);
          end else begin
            if (in_flight_write) begin
              bus_transfer(1'b0, in_flight, '0, 3'b010, status, rdata);
              if (status != BUS_OKAY)
                fail($sformatf("crossing round %0d: read after the fabric reset ended %s", round, status_name(status)));
              else if (rdata != old_value && rdata != new_value)
                fail($sformatf("crossing round %0d: write cut by a fabric reset left 0x%08h", round, rdata));
              model.write(in_flight, rdata, edge_at(bus_done_time));
            end
            crossing_burst(round, first_rise);
          end
        end
        begin
          if (stale_read) begin
            plan_stale_read();
            compute_reset(8);
          end else if (compute) begin
            wait_until_time(first_rise + (step + 0.1 + 0.8 * random_fraction()) * clk_period);
            compute_reset(8);
          end else begin
            wait_until_time(first_rise + (step + 0.1 + 0.8 * random_fraction()) * hclk_period);
            fabric_reset(8);
          end
          reset_done = 1'b1;
        end
      join
      wait_compute_seen();
      register_check(in_flight);
    end
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if ($test$plusargs("sync_late")) begin
      sync_jitter = 1'b1;
      sync_state ^= 64'(seed) * 64'h94D0_49BB_1331_11EB;
    end
    void'(random32());
    hclk_phase = 0.5 + pick_hclk_phase();
    case (test_name)
      "resets", "regs", "crossing": watchdog_ns = 60000.0 * clk_period;
      default: watchdog_ns = 12000.0 * clk_period;
    endcase
    fork
      drive_clk();
      drive_hclk();
      begin
        while ($realtime < watchdog_ns)
          #(watchdog_ns - $realtime);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload", "adapt", "gaps", "saturate", "quiet", "load", "snapshot": run_case(test_name);
      "latency": run_latency();
      "regs": run_regs();
      "resets": run_resets();
      "crossing": run_crossing();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
