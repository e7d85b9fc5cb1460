module mec_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_read_enable;
  logic macro_write_enable;

  // enables held off while the chains shift
  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (macro_write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
