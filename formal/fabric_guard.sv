module fabric_guard_check #(
  parameter int MINIMUM_RESET = 8,
  parameter int MINIMUM_GAP = 3,
  parameter int RISES_MINIMUM = 2,
  parameter int RISES_MAXIMUM = 3
) (
  input  logic        clk_step,
  input  logic        hclk_step,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        acknowledge,
  input  logic        compute_running,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // clocks
  // either clock may move at a step, but both never rise together, and every
  // hclk period holds RISES_MINIMUM to RISES_MAXIMUM clk rises: two or three
  // for 1.0 ns against 2.5 ns at any phase with drift, three or four for 0.833 ns
  localparam logic [2:0] RISES_LOW = RISES_MINIMUM;
  localparam logic [2:0] RISES_HIGH = RISES_MAXIMUM;

  (* gclk *) logic formal_clock;
  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic       clk_rising;
  logic       hclk_rising;
  logic [2:0] clk_rises = RISES_LOW;

  assign clk_rising = clk_step && !clk;
  assign hclk_rising = hclk_step && !hclk;

  always_ff @(posedge formal_clock) begin
    clk <= clk ^ clk_step;
    hclk <= hclk ^ hclk_step;
    if (hclk_rising) begin
      clk_rises <= 3'd0;
    end else if (clk_rising) begin
      clk_rises <= clk_rises + 3'd1;
    end
  end

  always_comb begin
    assume (!(clk_rising && hclk_rising));
    if (hclk_rising) begin
      assume (clk_rises >= RISES_LOW);
    end
    if (clk_rising) begin
      assume (clk_rises < RISES_HIGH);
    end
  end

  // fabric reset pin
  // it may fall at any step and is counted by the hclk rises that sample it,
  // low for at least MINIMUM_RESET of them after a power-on reset of 8, and high
  // for at least MINIMUM_GAP between two resets
  localparam int POWER_ON_RESET = 8;

  logic [3:0] low_rises = '0;
  logic [3:0] high_rises = '0;
  logic       started = 1'b0;

  initial begin
    assume (!ahb_hresetn);
  end

  always_ff @(posedge formal_clock) begin
    if (hclk_rising) begin
      if (ahb_hresetn) begin
        low_rises <= '0;
      end else if (low_rises != 4'hf) begin
        low_rises <= low_rises + 4'd1;
      end
      if (!ahb_hresetn) begin
        high_rises <= '0;
      end else if (high_rises != 4'hf) begin
        high_rises <= high_rises + 4'd1;
      end
      if (ahb_hresetn && low_rises >= POWER_ON_RESET) begin
        started <= 1'b1;
      end
    end
  end

  always_comb begin
    if (low_rises != 0 && low_rises < (started ? MINIMUM_RESET : POWER_ON_RESET)) begin
      assume (!ahb_hresetn);
    end
    if (high_rises != 0 && high_rises < MINIMUM_GAP) begin
      assume (ahb_hresetn);
    end
  end

  // clk side of the crossing
  // only its synchronizer of the fabric reset is kept, and its other outputs are
  // free, which covers every answer that the register unit can give
  logic real_running;
  logic fabric_seen;

  mec_sync u_fabric_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (real_running),
    .q    (fabric_seen)
  );

  // the slave and its mutant, which the proof script makes from a second copy
  logic [31:0] real_rdata;
  logic        real_readyout;
  logic        real_resp;
  logic        real_request;
  logic [9:0]  real_address;
  logic        real_write;
  logic [15:0] real_wdata;
  logic [31:0] mutant_rdata;
  logic        mutant_readyout;
  logic        mutant_resp;
  logic        mutant_request;
  logic        mutant_running;
  logic [9:0]  mutant_address;
  logic        mutant_write;
  logic [15:0] mutant_wdata;

  mec_ahb u_real (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (real_rdata),
    .ahb_hreadyout  (real_readyout),
    .ahb_hresp      (real_resp),
    .request        (real_request),
    .fabric_running (real_running),
    .payload_address(real_address),
    .payload_write  (real_write),
    .payload_wdata  (real_wdata),
    .acknowledge    (acknowledge),
    .compute_running(compute_running),
    .fabric_seen    (fabric_seen),
    .response_data  (response_data),
    .response_error (response_error)
  );

  mec_ahb u_mutant (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (mutant_rdata),
    .ahb_hreadyout  (mutant_readyout),
    .ahb_hresp      (mutant_resp),
    .request        (mutant_request),
    .fabric_running (mutant_running),
    .payload_address(mutant_address),
    .payload_write  (mutant_write),
    .payload_wdata  (mutant_wdata),
    .acknowledge    (acknowledge),
    .compute_running(compute_running),
    .fabric_seen    (fabric_seen),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // the payload has no reset, and the clk side reads it only while the request is high
  always_ff @(posedge formal_clock) begin
    if (started) begin
      assert ({real_rdata, real_readyout, real_resp, real_request, real_running}
              == {mutant_rdata, mutant_readyout, mutant_resp, mutant_request, mutant_running});
      if (real_request) begin
        assert ({real_address, real_write, real_wdata} == {mutant_address, mutant_write, mutant_wdata});
      end
    end
  end

endmodule
