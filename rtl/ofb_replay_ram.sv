module ofb_replay_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [91:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [91:0] read_data
);

  fakeregfile_32x46 u_low (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data[45:0]),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data[45:0]),
    .wmask_in ({46{1'b1}})
  );

  fakeregfile_32x46 u_high (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data[91:46]),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data[91:46]),
    .wmask_in ({46{1'b1}})
  );

endmodule
