module ofb_crc16 (
  input  logic [73:0] message,
  output logic [15:0] crc
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // each CRC bit is the parity of a fixed set of message bits, written as one
  // mask per bit so that synthesis keeps sixteen shallow parity trees
  function automatic logic [73:0] parity_mask(input logic [3:0] crc_bit);
    logic [73:0] mask;
    logic [15:0] remainder;
    for (int message_bit = 0; message_bit < 74; message_bit++) begin
      remainder = '0;
      for (int step = 73; step >= 0; step--) begin
        remainder = {remainder[14:0], 1'b0}
                  ^ ({16{remainder[15] ^ (step == message_bit)}} & POLYNOMIAL);
      end
      mask[message_bit] = remainder[crc_bit];
    end
    return mask;
  endfunction

  for (genvar crc_bit = 0; crc_bit < 16; crc_bit++) begin : g_bit
    localparam logic [73:0] MASK = parity_mask(4'(crc_bit));
    assign crc[crc_bit] = ^(message & MASK);
  end

endmodule
