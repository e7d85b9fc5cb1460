module mec_regs #(
  parameter int TAPS = mec_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic              fabric_running,
  input  logic [9:0]        payload_address,
  input  logic              payload_write,
  input  logic [15:0]       payload_wdata,
  output logic              acknowledge,
  output logic              running,
  output logic              fabric_seen,
  output logic [31:0]       response_data,
  output logic              response_error,

  output logic              adapt,
  output logic              freeze,
  output logic [4:0]        shift,
  output logic [7:0]        blocks,
  output logic              load_request,
  output logic              coef_write,
  output logic [6:0]        coef_index,
  output logic [11:0]       coef_write_data,
  input  logic [11:0]       coef_read_data,
  input  logic              busy,
  input  logic              period_active,
  input  logic              frozen,
  input  logic [31:0]       snap_count,

  output logic [1:0]        snap_read_enable,
  output logic [5:0]        snap_read_address,
  input  logic [1:0][47:0]  snap_read_data,
  output logic [4:0]        power_read_index,
  input  logic [47:0]       power_read_data
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] CONFIG_WORD = 10'h002;
  localparam logic [9:0] CMD_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] SNAP_COUNT_WORD = 10'h005;
  localparam logic [31:0] ID_VALUE = {16'h4d45, 8'(TAPS), 8'h00};

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    READ_ISSUE,
    READ_WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        armed;
  logic        capture;
  logic        start;
  logic        error;
  logic [9:0]  access_address;
  logic        access_write;
  logic [15:0] access_wdata;
  logic        is_coef;
  logic        is_snap;
  logic        is_power;
  logic        is_half;
  logic        wait_free;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic        read_power_low;
  logic        read_snap_low;
  logic [15:0] high_latch;
  logic        write_ctrl;
  logic        write_config;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // crossing from hclk
  // the synchronizers run through a compute reset so that a request still high
  // from before the reset is not taken for a new one
  mec_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  mec_sync u_fabric_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (fabric_running),
    .q    (fabric_seen)
  );

  // payload copy, qualified by the synchronized request
  assign capture = state == IDLE && armed && request_sync && fabric_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= payload_address;
      access_write <= payload_write;
      access_wdata <= payload_wdata;
    end
  end

  // decode
  assign is_coef = access_address[9:7] == 3'b010 && {1'b0, access_address[1:0]} < 3'(TAPS);
  assign is_snap = access_address[9:8] == 2'b10;
  assign is_power = TAPS == 4 && access_address[9:6] == 4'b1100;
  assign is_half = (is_snap || is_power) && access_address[0];
  assign wait_free = access_address == ID_WORD || access_address == STATUS_WORD;

  always_comb begin
    if (access_write) begin
      error = !(access_address == CTRL_WORD || access_address == CONFIG_WORD || access_address == CMD_WORD || is_coef)
              || (access_address == CMD_WORD && access_wdata[0] && adapt);
    end else begin
      error = !(access_address <= SNAP_COUNT_WORD || is_coef || is_snap || is_power);
    end
  end

  assign start = state == PENDING && request_sync && fabric_seen && (wait_free || !busy);

  assign coef_index = access_address[6:0];
  assign coef_write_data = access_wdata[11:0];
  assign snap_read_address = access_address[6:1];
  assign power_read_index = access_address[5:1];

  // access sequence
  // response_data and response_error keep their value through a reset, so a
  // transfer acknowledged just before a compute reset ends with its own result
  always_ff @(posedge clk) begin
    if (!running) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      write_ctrl <= 1'b0;
      write_config <= 1'b0;
      load_request <= 1'b0;
      coef_write <= 1'b0;
      snap_read_enable <= '0;
      high_latch <= '0;
    end else begin
      write_ctrl <= 1'b0;
      write_config <= 1'b0;
      load_request <= 1'b0;
      coef_write <= 1'b0;
      snap_read_enable <= '0;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (capture) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (!request_sync || !fabric_seen) begin
            state <= IDLE;
          end else if (start && error) begin
            response_data <= '0;
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (start && access_write) begin
            write_ctrl <= access_address == CTRL_WORD;
            write_config <= access_address == CONFIG_WORD;
            load_request <= access_address == CMD_WORD && access_wdata[0];
            coef_write <= is_coef;
            response_data <= '0;
            response_error <= 1'b0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (start) begin
            snap_read_enable[0] <= is_snap && !access_address[0] && !access_address[7];
            snap_read_enable[1] <= is_snap && !access_address[0] && access_address[7];
            state <= READ_ISSUE;
          end
        end
        READ_ISSUE: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (read_power_low) begin
            high_latch <= power_read_data[47:32];
          end else if (read_snap_low) begin
            high_latch <= snap_read_data[access_address[7]][47:32];
          end
          if (read_snap_low) begin
            response_data <= snap_read_data[access_address[7]][31:0];
          end else begin
            response_data <= read_hold;
          end
          response_error <= 1'b0;
          acknowledge <= 1'b1;
          state <= ANSWER;
        end
        ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read sources other than the snapshot macros are held one cycle before the answer
  always_ff @(posedge clk) begin
    read_hold <= read_value;
    read_power_low <= is_power && !access_address[0];
    read_snap_low <= is_snap && !access_address[0];
  end

  always_comb begin
    read_value = '0;
    if (access_address == ID_WORD) begin
      read_value = ID_VALUE;
    end else if (access_address == CTRL_WORD) begin
      read_value = {30'd0, freeze, adapt};
    end else if (access_address == CONFIG_WORD) begin
      read_value = {16'd0, blocks, 3'd0, shift};
    end else if (access_address == STATUS_WORD) begin
      read_value = {29'd0, frozen, period_active, busy};
    end else if (access_address == SNAP_COUNT_WORD) begin
      read_value = snap_count;
    end else if (is_coef) begin
      read_value = {{20{coef_read_data[11]}}, coef_read_data};
    end else if (is_half) begin
      read_value = {{16{high_latch[15]}}, high_latch};
    end else if (is_power) begin
      read_value = power_read_data[31:0];
    end
  end

  // control and configuration registers
  logic control_enable;
  logic control_clk;
  logic config_enable;
  logic config_clk;

  assign control_enable = write_ctrl | ~running;
  assign config_enable = write_config | ~running;

  mec_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  mec_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!running) begin
      adapt <= 1'b0;
      freeze <= 1'b0;
    end else begin
      adapt <= access_wdata[0];
      freeze <= access_wdata[1];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!running) begin
      shift <= '0;
      blocks <= '0;
    end else begin
      shift <= access_wdata[4:0];
      blocks <= access_wdata[15:8];
    end
  end

endmodule
