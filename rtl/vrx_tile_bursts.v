module vrx_tile_bursts (
  input             clock,
  input             reset,

  input             word_valid,
  input             word_start,
  input             word_last,
  input             word_flush,
  input      [4:0]  word_shift,

  input             row_valid,
  input      [31:0] row_address,
  input      [15:0] row_bytes,
  output            row_pop,

  output reg        beat_valid,
  output reg        beat_word,
  output reg        beat_aw,
  output reg [26:0] beat_address,
  output reg [3:0]  beat_length,
  output reg [4:0]  beat_low,
  output reg [4:0]  beat_high,
  output reg [4:0]  beat_shift,
  output reg        beat_row_first,
  output reg        beat_row_last,

  output            busy
);

  reg        fetched_valid;
  reg [31:0] fetched_address;
  reg [15:0] fetched_bytes;
  reg        ahead_valid;
  reg [26:0] ahead_address;
  reg [19:0] ahead_page_next;
  reg [11:0] ahead_beats_minus_one;
  reg [4:0]  ahead_end;
  reg        flush_pending;
  reg [6:0]  low_next;
  reg [19:0] page_next;
  reg [11:0] remaining_next;
  reg [3:0]  burst_after;
  reg [4:0]  held_end;
  reg [4:0]  held_shift;

  // beats of a row against its words
  // a row has ceil(bytes / 32) words and ceil((offset + bytes) / 32) beats, so
  // its beat count less one is bytes[15:5] - down + up
  wire       whole_words = fetched_bytes[4:0] == 5'd0;
  wire       aligned = fetched_address[4:0] == 5'd0;
  wire [5:0] tail_sum = {1'b0, fetched_address[4:0]} + {1'b0, fetched_bytes[4:0]};
  wire       tail_over = tail_sum > 6'd32;
  wire       beats_down = whole_words & aligned;
  wire       beats_up = ~whole_words & tail_over;

  // the three candidate counts are formed beside the tail sum, which then
  // only selects one, to keep the sum and the carry chain apart
  wire [11:0] word_count_minus_one = {1'b0, fetched_bytes[15:5]};
  wire [11:0] beats_fewer = word_count_minus_one - 12'd1;
  wire [11:0] beats_more = word_count_minus_one + 12'd1;

  // the next rows wait in two registers, so that a row can start in every
  // cycle and its beat count is ready by then
  wire row_start = word_start;
  wire ahead_load = fetched_valid & (~ahead_valid | row_start);
  wire fetch = row_valid & (~fetched_valid | ahead_load);

  always @(posedge clock) begin
    if (reset) begin
      fetched_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      fetched_valid <= fetch | (fetched_valid & ~ahead_load);
      ahead_valid <= ahead_load | (ahead_valid & ~row_start);
    end
    if (fetch) begin
      fetched_address <= row_address;
      fetched_bytes <= row_bytes;
    end
    if (ahead_load) begin
      ahead_address <= fetched_address[31:5];
      ahead_page_next <= fetched_address[31:12] + 20'd1;
      ahead_beats_minus_one <= beats_down ? beats_fewer : beats_up ? beats_more : word_count_minus_one;
      ahead_end <= tail_sum[4:0] - 5'd1;
    end
  end

  assign row_pop = fetch;

  // current beat
  // the beat after the last word of a row that needs one falls in the
  // gap that the walker leaves behind that word
  wire        beat = word_valid | flush_pending;
  wire        row_finish = flush_pending | (word_valid & word_last & ~word_flush);

  // the 4 KiB page number steps only where a row crosses a page, never on two
  // beats in a row, so its successor is kept ready in a register
  wire        page_cross = low_next == 7'd0;
  wire [6:0]  address_low = row_start ? ahead_address[6:0] : low_next;
  wire [19:0] address_page = row_start ? ahead_address[26:7] : (page_cross ? page_next : beat_address[26:7]);
  wire [26:0] address = {address_page, address_low};
  wire [11:0] remaining = row_start ? ahead_beats_minus_one : remaining_next;
  wire [4:0]  end_byte = row_start ? ahead_end : held_end;
  wire        burst_start = row_start | (burst_after == 4'd0);

  // a burst ends after 16 beats, at a 4 KiB boundary or at the row end
  wire       near_boundary = address[6:4] == 3'b111;
  wire [3:0] boundary_length = near_boundary ? ~address[3:0] : 4'hF;
  wire       short_row = (remaining[11:4] == 8'd0) & (remaining[3:0] < boundary_length);
  wire [3:0] length = short_row ? remaining[3:0] : boundary_length;

  always @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_word <= 1'b0;
      flush_pending <= 1'b0;
      burst_after <= 4'd0;
    end else begin
      beat_valid <= beat;
      beat_word <= word_valid;
      flush_pending <= word_valid & word_last & word_flush;
      if (beat) begin
        burst_after <= burst_start ? length : burst_after - 4'd1;
      end
    end
  end

  always @(posedge clock) begin
    if (beat) begin
      beat_aw <= burst_start;
      beat_address <= address;
      beat_length <= length;
      beat_low <= row_start ? word_shift : 5'd0;
      beat_high <= row_finish ? end_byte : 5'd31;
      beat_shift <= word_valid ? word_shift : held_shift;
      beat_row_first <= row_start;
      beat_row_last <= row_finish;
      low_next <= address_low + 7'd1;
      remaining_next <= remaining - 12'd1;
      page_next <= row_start ? ahead_page_next : beat_address[26:7] + 20'd1;
      held_end <= end_byte;
    end
    if (word_valid) begin
      held_shift <= word_shift;
    end
  end

  assign busy = beat_valid | flush_pending | fetched_valid | ahead_valid;

endmodule
