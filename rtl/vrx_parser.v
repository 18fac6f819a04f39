module vrx_parser #(
  /* verilator lint_off UNUSEDPARAM */
  parameter PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input          clock,
  input          reset_root,
  input          test_mode,

  input          beat_valid,
  output         beat_ready,
  input  [511:0] beat_data,
  input  [6:0]   beat_count,
  input          beat_last,
  input          beat_error,

  output         hdr_valid,
  input          hdr_ready,
  output [7:0]   hdr_tag,
  output [1:0]   hdr_verdict,
  output [31:0]  hdr_group,
  output [15:0]  hdr_udp_port,
  output [31:0]  hdr_ext_seq,
  output         hdr_marker,
  output [1:0]   hdr_rows,
  output [47:0]  hdr_row_length,
  output [44:0]  hdr_row_number,
  output [44:0]  hdr_row_offset,

  output         slice_valid,
  input          slice_ready,
  output [511:0] slice_data,
  output [5:0]   slice_start,
  output [6:0]   slice_count,
  output         slice_first,
  output         slice_last,
  output         slice_empty,
  output [1:0]   slice_row,
  output [7:0]   slice_tag,

  output         ev_frame,
  output         ev_format_drop,
  output         ev_error_drop,
  output         ev_length_drop,
  output         idle
);

  localparam [1:0] HEAD = 2'd0;
  localparam [1:0] SLICE = 2'd1;
  localparam [1:0] DROP = 2'd2;

  localparam [1:0] VERDICT_OK = 2'd0;
  localparam [1:0] VERDICT_ERROR = 2'd1;
  localparam [1:0] VERDICT_LENGTH = 2'd2;

  // 16 is 1 modulo 5, so the nibble sum keeps the remainder; the check is
  // split over two cycles
  function [5:0] nibble_sum(input [15:0] value);
    begin
      nibble_sum = ({2'd0, value[3:0]} + {2'd0, value[7:4]}) + ({2'd0, value[11:8]} + {2'd0, value[15:12]});
    end
  endfunction

  function multiple_of_five(input [5:0] sum);
    reg [4:0] folded;
    begin
      folded = {1'b0, sum[3:0]} + {3'd0, sum[5:4]};
      multiple_of_five = (folded == 5'd0) | (folded == 5'd5) | (folded == 5'd10) | (folded == 5'd15);
    end
  endfunction

  reg reset;

  always @(posedge clock) begin
    reset <= reset_root;
  end

  // unit clock gate
  wire gated_clock;
  wire active;

  vrx_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (active | beat_valid | reset),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // beat slots: next holds a waiting beat, held feeds slice_data
  reg          ready;
  reg  [11:0]  input_index;
  reg          next_valid;
  reg  [511:0] next_data;
  reg  [6:0]   next_count;
  reg          next_last;
  reg          next_error;
  reg  [11:0]  next_index;
  reg  [511:0] held_data;
  reg  [6:0]   held_count;
  reg          held_last;
  reg          held_error;
  reg  [11:0]  held_index;
  reg          on_held;

  reg  [1:0]   phase;
  reg  [7:0]   tag;

  // header fields of the frame
  reg  [31:0]  group;
  reg  [15:0]  udp_port;
  reg  [31:0]  ext_seq;
  reg          marker;
  reg  [1:0]   rows;
  reg  [14:0]  row0;
  reg  [14:0]  offset0;
  reg  [15:0]  length0;
  reg  [14:0]  row1;
  reg  [14:0]  offset1;
  reg  [15:0]  length1;
  reg  [14:0]  row2;
  reg  [14:0]  offset2;
  reg  [15:0]  length2;
  reg  [15:0]  ip_length;
  reg  [15:0]  udp_length;
  reg          zero0;
  reg          zero1;
  reg          start_beat;
  reg  [5:0]   start_offset;
  reg  [17:0]  end0;
  reg          end0_short;
  reg  [16:0]  tail_sum;
  reg  [17:0]  end1;
  reg  [17:0]  end2;
  reg          zero2;
  reg  [16:0]  need_minus1;
  reg  [16:0]  udp_plus33;
  reg          ip_udp_ok;
  reg  [5:0]   nibbles0;
  reg  [5:0]   nibbles1;
  reg  [5:0]   nibbles2;
  reg          five0;
  reg          five1;
  reg          five2;
  reg          checks_ready;

  // slicer position
  reg  [1:0]   segment;
  reg          segment_open;
  reg  [5:0]   next_start;
  reg          exhausted;

  // outputs
  reg          slice_valid_reg;
  reg  [5:0]   slice_start_reg;
  reg  [6:0]   slice_count_reg;
  reg          slice_first_reg;
  reg          slice_last_reg;
  reg          slice_empty_reg;
  reg  [1:0]   slice_row_reg;
  reg  [7:0]   slice_tag_reg;
  reg          hdr_valid_reg;
  reg  [7:0]   hdr_tag_reg;
  reg  [1:0]   hdr_verdict_reg;
  reg  [31:0]  hdr_group_reg;
  reg  [15:0]  hdr_udp_port_reg;
  reg  [31:0]  hdr_ext_seq_reg;
  reg          hdr_marker_reg;
  reg  [1:0]   hdr_rows_reg;
  reg  [47:0]  hdr_row_length_reg;
  reg  [44:0]  hdr_row_number_reg;
  reg  [44:0]  hdr_row_offset_reg;
  reg          ev_frame_reg;
  reg          ev_format_drop_reg;
  reg          ev_error_drop_reg;
  reg          ev_length_drop_reg;
  reg          idle_reg;

  // first beat in the next slot, second beat at the input
  wire [7:0] first_byte [0:63];
  wire [7:0] second_byte [64:73];

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_first_byte
      assign first_byte[byte_index] = next_data[8*byte_index +: 8];
    end

    // bytes past the end of a short frame read as zero
    for (byte_index = 64; byte_index < 74; byte_index = byte_index + 1) begin : g_second_byte
      assign second_byte[byte_index] = (~next_last & (beat_count > (byte_index - 64))) ? beat_data[8*byte_index-512 +: 8] : 8'd0;
    end
  endgenerate

  wire [7:0] byte62 = (~next_last | (next_count > 7'd62)) ? first_byte[62] : 8'd0;
  wire [7:0] byte63 = (~next_last | (next_count > 7'd63)) ? first_byte[63] : 8'd0;

  // header fields and format
  wire [15:0] ether_type = {first_byte[12], first_byte[13]};
  wire        continue0 = first_byte[60][7];
  wire        continue1 = continue0 & second_byte[66][7];
  wire        continue2 = continue1 & second_byte[72][7];
  wire [15:0] head_length0 = {first_byte[56], first_byte[57]};
  wire [15:0] head_length1 = continue0 ? {byte62, byte63} : 16'd0;
  wire [15:0] head_length2 = continue1 ? {second_byte[68], second_byte[69]} : 16'd0;

  wire first_format =
    (ether_type == 16'h0800) &
    (first_byte[14] == 8'h45) &
    (first_byte[20][5:0] == 6'd0) &
    (first_byte[21] == 8'd0) &
    (first_byte[23] == 8'd17) &
    (first_byte[42] == 8'h80) &
    ~(next_last & (next_count < 7'd62));

  wire head_format = first_format & ~continue2;

  // length checks, first step from the first beat
  wire [5:0] head_nibbles0 = nibble_sum(head_length0);
  wire [5:0] head_nibbles1 = nibble_sum({first_byte[62], first_byte[63]});

  // end of segment 0 minus one, for a payload start of 62 or 68; a third
  // row adds 6 in the next cycle, before the slicer first reads it
  wire [17:0] head_end0 = {2'd0, head_length0} + (continue0 ? 18'd67 : 18'd61);

  // slicer source: the held beat while it has more slices, else the next slot, else the input
  wire         take_input_ready = ready & beat_valid;
  wire         source_valid = on_held | next_valid | take_input_ready;
  wire         source_is_next = ~on_held & next_valid;
  wire         source_is_input = ~on_held & ~next_valid;
  wire [6:0]   source_count = on_held ? held_count : next_valid ? next_count : beat_count;
  wire         source_last = on_held ? held_last : next_valid ? next_last : beat_last;
  wire         source_error = on_held ? held_error : next_valid ? next_error : beat_error;
  wire [11:0]  source_index = on_held ? held_index : next_valid ? next_index : input_index;

  wire [17:0]  end_select = (segment == 2'd0) ? end0 : (segment == 2'd1) ? end1 : end2;
  wire         zero_select = (segment == 2'd0) ? zero0 : (segment == 2'd1) ? zero1 : zero2;
  wire         segments_done = segment == rows;
  wire         here = segment_open | (segment != 2'd0) | (source_index == {11'd0, start_beat});
  wire [5:0]   start = segment_open ? 6'd0 : (segment == 2'd0) ? start_offset : next_start;
  wire [6:0]   frame_count = source_last ? source_count : 7'd64;
  wire [6:0]   end_count = {1'b0, end_select[5:0]} + 7'd1;
  wire         ends_here = (end_select[17:6] == source_index) & ~zero_select;
  wire         normal_end = ends_here & (end_count <= frame_count);
  wire         bytes_left = frame_count > {1'b0, start};
  wire [6:0]   cut_count = bytes_left ? frame_count - {1'b0, start} : 7'd0;
  wire [6:0]   count = (zero_select | ~here | exhausted) ? 7'd0 : normal_end ? end_count - {1'b0, start} : cut_count;
  wire         segment_end = zero_select | normal_end | source_last;
  wire         final_segment = segment == rows - 2'd1;

  // frame checks at the last beat
  wire [17:0]  end_last = (rows == 2'd1) ? end0 : (rows == 2'd2) ? end1 : end2;
  wire         long_enough =
    (source_index > {1'b0, need_minus1[16:6]}) |
    ((source_index == {1'b0, need_minus1[16:6]}) & (source_count > {1'b0, need_minus1[5:0]}));
  wire         cut = source_count == 7'd0;
  wire         lengths_ok =
    ip_udp_ok & ~zero0 & five0 &
    ((rows == 2'd1) | (~zero1 & five1)) &
    ((rows != 2'd3) | (~zero2 & five2));
  wire         length_good = lengths_ok & ({1'b0, udp_plus33} == end_last) & long_enough & ~cut;
  wire [1:0]   verdict = source_error ? VERDICT_ERROR : length_good ? VERDICT_OK : VERDICT_LENGTH;

  wire         out_free = ~slice_valid_reg | slice_ready;
  // a record is released only into an empty output, which keeps hdr_ready off the slicer paths
  wire         header_free = ~hdr_valid_reg;

  // one step of the slicer
  reg emit;
  reg consume;
  reg release_frame;

  always @* begin
    emit = 1'b0;
    consume = 1'b0;
    release_frame = 1'b0;
    if (phase == SLICE && source_valid) begin
      if (segments_done) begin
        if (!source_last) begin
          consume = 1'b1;
        end else if (header_free && checks_ready) begin
          consume = 1'b1;
          release_frame = 1'b1;
        end
      end else if (!here && !source_last) begin
        consume = 1'b1;
      end else if (out_free) begin
        emit = 1'b1;
        if (!segment_end) begin
          consume = 1'b1;
        end else if (!source_last) begin
          consume = final_segment | (normal_end & end_count[6]);
        end else if (final_segment && header_free && checks_ready) begin
          consume = 1'b1;
          release_frame = 1'b1;
        end
      end
    end else if (phase == DROP && source_valid) begin
      consume = 1'b1;
    end
  end

  // a format drop of a one-beat frame is taken at once; such a frame has no
  // third row header, so the first beat decides
  wire head = phase == HEAD & next_valid & (next_last | beat_valid);
  wire head_drop_now = head & ~first_format & next_last;
  wire source_taken = emit | consume;
  wire input_taken = take_input_ready & ~(source_is_input & source_taken);
  wire next_taken = (source_is_next & source_taken) | head_drop_now;
  wire load_held = emit & ~on_held;
  wire next_valid_next = input_taken | (next_valid & ~next_taken);

  assign active =
    next_valid | on_held | slice_valid_reg | hdr_valid_reg | (phase != HEAD) | checks_ready |
    ev_frame_reg | ev_format_drop_reg | ev_error_drop_reg | ev_length_drop_reg;

  // beat slots
  always @(posedge gated_clock) begin
    if (reset) begin
      ready <= 1'b0;
      input_index <= 12'd0;
      next_valid <= 1'b0;
      on_held <= 1'b0;
    end else begin
      ready <= ~next_valid_next;
      next_valid <= next_valid_next;

      if (take_input_ready) begin
        input_index <= beat_last ? 12'd0 : (input_index == 12'hfff) ? input_index : input_index + 12'd1;
      end

      if (emit & ~consume) begin
        on_held <= 1'b1;
      end else if (consume) begin
        on_held <= 1'b0;
      end
    end
  end

  // the next slot follows the input while empty, so its load does not wait for the slicer
  always @(posedge gated_clock) begin
    if (!next_valid) begin
      next_data <= beat_data;
      next_count <= beat_count;
      next_last <= beat_last;
      next_error <= beat_error;
      next_index <= input_index;
    end
  end

  always @(posedge gated_clock) begin
    if (load_held) begin
      held_data <= source_is_next ? next_data : beat_data;
      held_count <= source_count;
      held_last <= source_last;
      held_error <= source_error;
      held_index <= source_index;
    end
  end

  // header capture
  always @(posedge gated_clock) begin
    if (head) begin
      group <= {first_byte[30], first_byte[31], first_byte[32], first_byte[33]};
      udp_port <= {first_byte[36], first_byte[37]};
      ext_seq <= {first_byte[54], first_byte[55], first_byte[44], first_byte[45]};
      marker <= first_byte[43][7];
      rows <= {continue1, continue0 & ~continue1} + 2'd1;
      row0 <= {first_byte[58][6:0], first_byte[59]};
      offset0 <= {first_byte[60][6:0], first_byte[61]};
      length0 <= head_length0;
      row1 <= continue0 ? {second_byte[64][6:0], second_byte[65]} : 15'd0;
      offset1 <= continue0 ? {second_byte[66][6:0], second_byte[67]} : 15'd0;
      length1 <= head_length1;
      row2 <= continue1 ? {second_byte[70][6:0], second_byte[71]} : 15'd0;
      offset2 <= continue1 ? {second_byte[72][6:0], second_byte[73]} : 15'd0;
      length2 <= head_length2;
      ip_length <= {first_byte[16], first_byte[17]};
      udp_length <= {first_byte[38], first_byte[39]};
      zero0 <= head_length0 == 16'd0;
      zero1 <= head_length1 == 16'd0;
      nibbles0 <= head_nibbles0;
      nibbles1 <= head_nibbles1;
      start_beat <= continue0;
      start_offset <= continue1 ? 6'd10 : continue0 ? 6'd4 : 6'd62;
    end
  end

  always @(posedge gated_clock) begin
    if (head) begin
      end0 <= head_end0;
      end0_short <= continue1;
    end else begin
      if (end0_short) begin
        end0 <= end0 + 18'd6;
      end
      end0_short <= 1'b0;
    end
  end

  wire [5:0] length2_nibbles = nibble_sum(length2);
  wire       nibbles0_five = multiple_of_five(nibbles0);
  wire       nibbles1_five = multiple_of_five(nibbles1);
  wire       nibbles2_five = multiple_of_five(nibbles2);

  // sums and checks from the captured fields, one adder deep each. the
  // slicer reads end1 from the third cycle after the header, and end2 and
  // five2 from the fourth (three rows); a release waits for checks_ready.
  always @(posedge gated_clock) begin
    tail_sum <= {1'b0, length1} + {1'b0, length2};
    end1 <= end0 + {2'd0, length1};
    end2 <= end0 + {1'b0, tail_sum};
    zero2 <= length2 == 16'd0;
    need_minus1 <= {1'b0, ip_length} + 17'd13;
    udp_plus33 <= {1'b0, udp_length} + 17'd33;
    ip_udp_ok <= {1'b0, ip_length} == {1'b0, udp_length} + 17'd20;
    nibbles2 <= length2_nibbles;
    five0 <= nibbles0_five;
    five1 <= nibbles1_five;
    five2 <= nibbles2_five;
    checks_ready <= phase == SLICE;
  end

  // frame phase and slicer position
  always @(posedge gated_clock) begin
    if (reset) begin
      phase <= HEAD;
      tag <= 8'd0;
      segment <= 2'd0;
      segment_open <= 1'b0;
      next_start <= 6'd0;
      exhausted <= 1'b0;
    end else begin
      case (phase)
        HEAD: begin
          if (head & ~head_drop_now) begin
            phase <= head_format ? SLICE : DROP;
            segment <= 2'd0;
            segment_open <= 1'b0;
            exhausted <= 1'b0;
          end
        end
        SLICE: begin
          if (emit) begin
            if (segment_end) begin
              segment <= segment + 2'd1;
              segment_open <= 1'b0;
              if (normal_end) begin
                next_start <= end_count[5:0];
              end else if (zero_select) begin
                next_start <= start;
              end
            end else begin
              segment_open <= 1'b1;
            end
            // the frame has no bytes left for later segments
            if (source_last & (~here | (~zero_select & (~normal_end | (end_count == frame_count))))) begin
              exhausted <= 1'b1;
            end
          end
          if (release_frame) begin
            phase <= HEAD;
            tag <= tag + 8'd1;
          end
        end
        default: begin
          if (consume & source_last) begin
            phase <= HEAD;
          end
        end
      endcase
    end
  end

  // slice output
  always @(posedge gated_clock) begin
    if (reset) begin
      slice_valid_reg <= 1'b0;
    end else if (emit) begin
      slice_valid_reg <= 1'b1;
    end else if (slice_ready) begin
      slice_valid_reg <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (emit) begin
      slice_start_reg <= start;
      slice_count_reg <= count;
      slice_first_reg <= ~segment_open;
      slice_last_reg <= segment_end;
      slice_empty_reg <= ~segment_open & (count == 7'd0);
      slice_row_reg <= segment;
      slice_tag_reg <= tag;
    end
  end

  // header record output
  always @(posedge gated_clock) begin
    if (reset) begin
      hdr_valid_reg <= 1'b0;
    end else if (release_frame) begin
      hdr_valid_reg <= 1'b1;
    end else if (hdr_ready) begin
      hdr_valid_reg <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (release_frame) begin
      hdr_tag_reg <= tag;
      hdr_verdict_reg <= verdict;
      hdr_group_reg <= group;
      hdr_udp_port_reg <= udp_port;
      hdr_ext_seq_reg <= ext_seq;
      hdr_marker_reg <= marker;
      hdr_rows_reg <= rows;
      hdr_row_length_reg <= {length2, length1, length0};
      hdr_row_number_reg <= {row2, row1, row0};
      hdr_row_offset_reg <= {offset2, offset1, offset0};
    end
  end

  // events and idle
  always @(posedge gated_clock) begin
    if (reset) begin
      ev_frame_reg <= 1'b0;
      ev_format_drop_reg <= 1'b0;
      ev_error_drop_reg <= 1'b0;
      ev_length_drop_reg <= 1'b0;
    end else begin
      ev_frame_reg <= head;
      ev_format_drop_reg <= head & ~head_format;
      ev_error_drop_reg <= release_frame & (verdict == VERDICT_ERROR);
      ev_length_drop_reg <= release_frame & (verdict == VERDICT_LENGTH);
    end
  end

  always @(posedge clock) begin
    idle_reg <= ~reset & ~active & ~beat_valid;
  end

  assign beat_ready = ready;

  assign slice_valid = slice_valid_reg;
  assign slice_data = held_data;
  assign slice_start = slice_start_reg;
  assign slice_count = slice_count_reg;
  assign slice_first = slice_first_reg;
  assign slice_last = slice_last_reg;
  assign slice_empty = slice_empty_reg;
  assign slice_row = slice_row_reg;
  assign slice_tag = slice_tag_reg;

  assign hdr_valid = hdr_valid_reg;
  assign hdr_tag = hdr_tag_reg;
  assign hdr_verdict = hdr_verdict_reg;
  assign hdr_group = hdr_group_reg;
  assign hdr_udp_port = hdr_udp_port_reg;
  assign hdr_ext_seq = hdr_ext_seq_reg;
  assign hdr_marker = hdr_marker_reg;
  assign hdr_rows = hdr_rows_reg;
  assign hdr_row_length = hdr_row_length_reg;
  assign hdr_row_number = hdr_row_number_reg;
  assign hdr_row_offset = hdr_row_offset_reg;

  assign ev_frame = ev_frame_reg;
  assign ev_format_drop = ev_format_drop_reg;
  assign ev_error_drop = ev_error_drop_reg;
  assign ev_length_drop = ev_length_drop_reg;
  assign idle = idle_reg;

endmodule
