module vrx_tile_align (
  input              clock,
  input              reset,

  input              in_valid,
  input      [255:0] in_data,
  input              in_first,
  input              in_last,
  input              in_flush,
  input      [4:0]   in_shift,

  output reg         middle_valid,
  output reg         middle_start,
  output reg         middle_last,
  output reg         middle_flush,
  output reg [4:0]   middle_shift,

  input              beat_word,
  input      [4:0]   beat_shift,
  output     [255:0] beat_data,

  output             busy
);

  reg [255:0] middle_data;
  reg [255:0] fine_data;
  reg [255:0] previous_data;

  // rotate up by whole 8-byte lanes
  reg [255:0] coarse;

  always @(*) begin
    case (in_shift[4:3])
      2'd0: coarse = in_data;
      2'd1: coarse = {in_data[191:0], in_data[255:192]};
      2'd2: coarse = {in_data[127:0], in_data[255:128]};
      default: coarse = {in_data[63:0], in_data[255:64]};
    endcase
  end

  // the row start is kept apart from the valid flag, since it steers most
  // of the burst split and takes no gate behind its register
  always @(posedge clock) begin
    if (reset) begin
      middle_valid <= 1'b0;
      middle_start <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      middle_start <= in_valid & in_first;
    end
    middle_data <= coarse;
    middle_last <= in_last;
    middle_flush <= in_flush;
    middle_shift <= in_shift;
  end

  // rotate up by 0 to 7 bytes
  reg [255:0] fine;

  always @(*) begin
    case (middle_shift[2:0])
      3'd0: fine = middle_data;
      3'd1: fine = {middle_data[247:0], middle_data[255:248]};
      3'd2: fine = {middle_data[239:0], middle_data[255:240]};
      3'd3: fine = {middle_data[231:0], middle_data[255:232]};
      3'd4: fine = {middle_data[223:0], middle_data[255:224]};
      3'd5: fine = {middle_data[215:0], middle_data[255:216]};
      3'd6: fine = {middle_data[207:0], middle_data[255:208]};
      default: fine = {middle_data[199:0], middle_data[255:200]};
    endcase
  end

  always @(posedge clock) begin
    fine_data <= fine;
  end

  // merge with the tail of the previous word of the row
  wire [31:0] take_new = 32'hFFFF_FFFF << beat_shift;

  genvar index;

  generate
    for (index = 0; index < 32; index = index + 1) begin : g_merge
      assign beat_data[8*index +: 8] = take_new[index] ? fine_data[8*index +: 8] : previous_data[8*index +: 8];
    end
  endgenerate

  always @(posedge clock) begin
    if (beat_word) begin
      previous_data <= fine_data;
    end
  end

  assign busy = middle_valid;

endmodule
