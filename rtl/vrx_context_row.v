module vrx_context_row (
  input         clock,

  input         drop,
  input  [31:0] frame_base,
  input  [23:0] tile_offset,
  input  [15:0] line_stride,
  input  [11:0] tile_width,
  input  [11:0] tile_height,
  input  [14:0] row_number,
  input  [14:0] row_offset,
  input  [15:0] row_length,

  output [31:0] address,
  output [15:0] write_bytes
);

  reg  [19:0] product0;
  reg  [19:0] product1;
  reg  [19:0] product2;
  reg  [18:0] product3;
  reg  [31:0] row_base;
  reg         outside;
  reg  [11:0] room_pixels;
  reg  [15:0] length;

  // first stage
  // the row number is multiplied by nibbles, and the products are summed in the
  // second stage, to keep each stage shallow
  wire row_outside = (row_number[14:12] != 3'd0) | (row_number[11:0] >= tile_height);
  wire offset_outside = (row_offset[14:12] != 3'd0) | (row_offset[11:0] >= tile_width);

  always @(posedge clock) begin
    product0 <= {16'd0, row_number[3:0]} * {4'd0, line_stride};
    product1 <= {16'd0, row_number[7:4]} * {4'd0, line_stride};
    product2 <= {16'd0, row_number[11:8]} * {4'd0, line_stride};
    product3 <= {16'd0, row_number[14:12]} * {3'd0, line_stride};
    row_base <= frame_base + {8'd0, tile_offset} + {16'd0, row_offset[14:1], 2'b00} + {18'd0, row_offset[14:1]};
    outside <= drop | row_outside | offset_outside;
    room_pixels <= tile_width - row_offset[11:0];
    length <= row_length;
  end

  // second stage
  assign address = row_base
                 + {12'd0, product0}
                 + {8'd0, product1, 4'd0}
                 + {4'd0, product2, 8'd0}
                 + {1'b0, product3, 12'd0};

  wire [15:0] room_half = {4'd0, room_pixels} >> 1;
  wire [15:0] room_bytes = (room_half << 2) + room_half;

  assign write_bytes = outside ? 16'd0 : ((length < room_bytes) ? length : room_bytes);

endmodule
