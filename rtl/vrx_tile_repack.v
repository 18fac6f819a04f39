module vrx_tile_repack (
  input              clock,
  input              reset,

  input              in_valid,
  input      [255:0] in_data,
  input              in_first,
  input              in_last,
  input              in_flush,
  input      [4:0]   in_shift,

  output reg         out_valid,
  output reg [255:0] out_data,
  output reg         out_first,
  output reg         out_last,
  output reg         out_flush,
  output reg [4:0]   out_shift,

  output             busy
);

  // held word
  // a group may end in the next word, so each word waits for the first
  // byte of the next one, or leaves at once when it ends the row
  reg         held_valid;
  reg [255:0] held_data;
  reg         held_first;
  reg         held_last;
  reg         held_flush;
  reg [4:0]   held_shift;
  reg [4:0]   held_phase;
  reg [7:0]   previous_byte;

  wire release_word = held_valid & (in_valid | held_last);

  // group position of byte 0, one-hot, advancing by 32 mod 5 a word
  wire [4:0] next_phase = in_first ? 5'b00001 : {held_phase[2:0], held_phase[4:3]};

  always @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid | (held_valid & ~release_word);
    end
  end

  always @(posedge clock) begin
    if (in_valid) begin
      held_data <= in_data;
      held_first <= in_first;
      held_last <= in_last;
      held_flush <= in_flush;
      held_shift <= in_shift;
      held_phase <= next_phase;
      previous_byte <= held_data[255:248];
    end
  end

  // regroup
  // group bytes B0..B4 hold Cb Y0 Cr Y1 big-endian, and the output group is
  // the little-endian word {Y1, Cr, Y0, Cb}. Each output byte takes bits of
  // its own byte and of its neighbours only.
  wire [255:0] regrouped;

  genvar index;

  generate
    for (index = 0; index < 32; index = index + 1) begin : g_byte
      wire [7:0] prior_byte;
      wire [7:0] this_byte = held_data[8*index +: 8];
      wire [7:0] next_byte;

      if (index == 0) begin : g_head
        assign prior_byte = previous_byte;
      end else begin : g_inner_before
        assign prior_byte = held_data[8*index-8 +: 8];
      end

      if (index == 31) begin : g_tail
        assign next_byte = in_data[7:0];
      end else begin : g_inner_after
        assign next_byte = held_data[8*index+8 +: 8];
      end

      wire [7:0] position0 = {this_byte[5:0], next_byte[7:6]};
      wire [7:0] position1 = {this_byte[1:0], next_byte[7:4], prior_byte[7:6]};
      wire [7:0] position2 = {next_byte[5:2], prior_byte[5:2]};
      wire [7:0] position3 = {next_byte[1:0], prior_byte[3:0], this_byte[7:6]};
      wire [7:0] position4 = {prior_byte[1:0], this_byte[7:2]};

      wire select0 = held_phase[(35 - index) % 5];
      wire select1 = held_phase[(36 - index) % 5];
      wire select2 = held_phase[(37 - index) % 5];
      wire select3 = held_phase[(38 - index) % 5];
      wire select4 = held_phase[(39 - index) % 5];

      assign regrouped[8*index +: 8] = ({8{select0}} & position0) | ({8{select1}} & position1)
                                     | ({8{select2}} & position2) | ({8{select3}} & position3)
                                     | ({8{select4}} & position4);
    end
  endgenerate

  always @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= release_word;
    end
    out_data <= regrouped;
    out_first <= held_first;
    out_last <= held_last;
    out_flush <= held_flush;
    out_shift <= held_shift;
  end

  assign busy = held_valid | out_valid;

endmodule
