module vrx_lookup_hash (
  input  [31:0] group,
  input  [15:0] udp_port,
  output [7:0]  hash0,
  output [7:0]  hash1,
  output [7:0]  hash2
);

  wire [7:0] byte0 = udp_port[7:0];
  wire [7:0] byte1 = udp_port[15:8];
  wire [7:0] byte2 = group[7:0];
  wire [7:0] byte3 = group[15:8];
  wire [7:0] byte4 = group[23:16];
  wire [7:0] byte5 = group[31:24];

  assign hash0 = byte0 ^ byte1 ^ byte2 ^ byte3 ^ byte4 ^ byte5;

  // rotate left by 1, 2, 3, 4, 5, 6
  assign hash1 = {byte0[6:0], byte0[7]}
               ^ {byte1[5:0], byte1[7:6]}
               ^ {byte2[4:0], byte2[7:5]}
               ^ {byte3[3:0], byte3[7:4]}
               ^ {byte4[2:0], byte4[7:3]}
               ^ {byte5[1:0], byte5[7:2]};

  // rotate left by 3, 6, 1, 7, 2, 5
  assign hash2 = {byte0[4:0], byte0[7:5]}
               ^ {byte1[1:0], byte1[7:2]}
               ^ {byte2[6:0], byte2[7]}
               ^ {byte3[0], byte3[7:1]}
               ^ {byte4[5:0], byte4[7:6]}
               ^ {byte5[2:0], byte5[7:3]}
               ^ 8'hA5;

endmodule
