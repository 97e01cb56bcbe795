module ofb_staging_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // the upper half of each macro is unused: a pair needs 2 x 32 words
  fakeregfile_128x64 u_ram (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .raddr_in ({1'b0, read_addr}),
    .rdata_out(read_data),
    .wen_in   (write_enable),
    .waddr_in ({1'b0, write_addr}),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
