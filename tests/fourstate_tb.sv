`timescale 1ns/1ps

module fourstate_tb;

  localparam int ResetCycles = 8;
  localparam int CheckedCycles = 600;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [383:0] adc_data = '0;
  logic [7:0]   adc_valid = '0;
  logic [447:0] ddc_data;
  logic [7:0]   ddc_valid;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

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

  // clocks, with the phase of hclk drawn from the seed
  int hclk_phase_ps;

  always #0.5 clk = ~clk;

  initial begin
    hclk_phase_ps = $urandom_range(2499, 0);
    #(hclk_phase_ps * 1ps);
    forever #1.25 hclk = ~hclk;
  end

  // both resets at their minimum length from time zero
  // rst_n is released at a random point of the cycle, ahb_hresetn just after an hclk edge
  int release_ps;

  initial begin
    release_ps = $urandom_range(900, 50);
    repeat (ResetCycles) @(posedge clk);
    #(release_ps * 1ps);
    rst_n = 1'b1;
  end

  initial begin
    repeat (ResetCycles) @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
  end

  // edges R and S as the specification counts them
  int edge_count = 0;
  int reset_edge = -1;
  int first_edge = -1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (reset_edge < 0 && rst_n === 1'b1) begin
      reset_edge <= edge_count;
      first_edge <= edge_count + 5;
    end
  end

  // known samples from edge S on, so that the data path is in use
  always @(negedge clk) begin
    if (first_edge >= 0 && edge_count >= first_edge) begin
      adc_valid <= '1;
      adc_data <= {32{12'(edge_count * 291)}};
    end
  end

  // every output known from edge S on, looked at mid-cycle
  int unknown_cycles [string];
  int first_unknown [string];

  task automatic look(string name, logic known);
    if (!known) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = edge_count;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (first_edge >= 0 && edge_count > first_edge) begin
      look("ddc_valid", !$isunknown(ddc_valid));
      look("ddc_data", !$isunknown(ddc_data));
      look("ahb_hreadyout", !$isunknown(ahb_hreadyout));
      look("ahb_hresp", !$isunknown(ahb_hresp));
      look("ahb_hrdata", !$isunknown(ahb_hrdata));
      look("scan_out", !$isunknown(scan_out));
    end
  end

  initial begin
    wait (first_edge >= 0);
    repeat (CheckedCycles + 6) @(posedge clk);
    $display("hclk phase %0d ps, rst_n released %0d ps after edge %0d, R = %0d, S = %0d",
             hclk_phase_ps, release_ps, ResetCycles - 1, reset_edge, first_edge);
    foreach (unknown_cycles[name]) begin
      $display("FOURSTATE unknown %s in %0d cycles, first after edge %0d", name, unknown_cycles[name],
               first_unknown[name] - 1);
    end
    if (unknown_cycles.num() == 0) begin
      $display("FOURSTATE PASS %0d cycles from edge S", CheckedCycles);
    end else begin
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
