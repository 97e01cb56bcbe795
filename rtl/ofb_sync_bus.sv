module ofb_sync_bus #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    ofb_sync2 u_sync (
      .clk     (clk),
      .in_async(in_async[index]),
      .out_sync(out_sync[index])
    );
  end

endmodule
