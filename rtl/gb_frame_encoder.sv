module gb_frame_encoder (
  input  logic [7:0]  command,
  output logic [15:0] frame
);

  logic [3:0] check;
  logic       parity;

  // extended hamming (13,8)
  assign check[0] = command[0] ^ command[1] ^ command[3] ^ command[4] ^ command[6];
  assign check[1] = command[0] ^ command[2] ^ command[3] ^ command[5] ^ command[6];
  assign check[2] = command[1] ^ command[2] ^ command[3] ^ command[7];
  assign check[3] = command[4] ^ command[5] ^ command[6] ^ command[7];
  assign parity = ^{command, check};

  // bit 0 goes out first
  assign frame[1:0] = 2'b00;
  assign frame[2] = command[7];
  assign frame[3] = command[6];
  assign frame[4] = command[5];
  assign frame[5] = command[4];
  assign frame[6] = command[3];
  assign frame[7] = command[2];
  assign frame[8] = command[1];
  assign frame[9] = command[0];
  assign frame[13:10] = check;
  assign frame[14] = parity;
  assign frame[15] = 1'b1;

endmodule
