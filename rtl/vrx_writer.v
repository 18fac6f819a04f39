module vrx_writer #(
  parameter PORT = 0
) (
  input          clock,
  input          reset_root,
  input          test_mode,

  input          chunk_valid,
  output         chunk_ready,
  input  [383:0] chunk_data,
  input  [5:0]   chunk_count,
  input          chunk_first,
  input          chunk_last,
  input          chunk_empty,
  input  [1:0]   chunk_row,
  input  [7:0]   chunk_tag,

  input          alloc_valid,
  input  [7:0]   alloc_page,
  output         alloc_ready,

  output         next_valid,
  input          next_ready,
  output [7:0]   next_page,
  output [15:0]  next_entry,

  output         pool_valid,
  input          pool_ready,
  output [2:0]   pool_bank,
  output [7:0]   pool_row,
  output [255:0] pool_data,

  input          verdict_valid,
  output         verdict_ready,
  input  [7:0]   verdict_tag,
  input  [1:0]   verdict_rows,
  input  [47:0]  verdict_write_bytes,
  input  [95:0]  verdict_address,

  output         job_valid,
  input          job_ready,
  output         job_drop,
  output [7:0]   job_first_page,
  output [15:0]  job_length,
  output [31:0]  job_address,
  output [15:0]  job_write_bytes,

  output         ev_pool_stall,
  output         idle
);

  localparam CLOSE_IDLE = 2'd0;
  localparam CLOSE_LINK = 2'd1;
  localparam CLOSE_RECORD = 2'd2;

  reg reset;

  always @(posedge clock) begin
    reset <= reset_root;
  end

  wire gated_clock;

  // lane buffer, oldest lane first
  reg [575:0] lanes;
  reg [3:0]   fill;
  reg         tail_pending;

  // flags of the oldest word, kept ready for the pool request
  reg         word_ready;
  reg         end_word;
  reg         new_page;

  // segment being written
  reg [7:0]   segment_tag;
  reg [1:0]   segment_row;
  reg [15:0]  segment_bytes;
  reg         segment_paged;
  reg [7:0]   segment_first_page;
  reg [2:0]   word_index;
  reg [7:0]   page;

  // next pointer entry on its way to the allocator
  reg         link_valid;
  reg [7:0]   link_page;
  reg [15:0]  link_entry;

  // segment end: last entry and record
  reg [1:0]   close_state;
  reg [7:0]   close_page;
  reg [7:0]   close_last_count;
  reg [7:0]   close_tag;
  reg [1:0]   close_row;
  reg [7:0]   close_first_page;
  reg [15:0]  close_length;

  reg         stall;

  reg         job_valid_reg;
  reg         job_drop_reg;
  reg [7:0]   job_first_page_reg;
  reg [15:0]  job_length_reg;
  reg [31:0]  job_address_reg;
  reg [15:0]  job_write_bytes_reg;

  wire        segment_empty;
  wire        segment_full;
  wire [34:0] segment_head;
  wire        verdict_empty;
  wire        verdict_full;
  wire [156:0] verdict_head;

  // word ready for the pool
  wire needs_link = new_page & segment_paged;

  wire close_waiting = close_state == CLOSE_LINK;
  wire record_push = (close_state == CLOSE_RECORD) & ~link_valid & ~segment_full;
  wire close_free = (close_state == CLOSE_IDLE) | record_push;
  wire link_free = ~link_valid & ~close_waiting;

  wire word_valid = word_ready & ~reset & (~new_page | alloc_valid) & (~needs_link | link_free) & (~end_word | close_free);
  wire take = word_valid & pool_ready;
  wire empty_close = tail_pending & (fill == 4'd0) & close_free & ~reset;

  wire [7:0] final_page = new_page ? alloc_page : page;
  wire [7:0] last_count = segment_bytes[7:0] - 8'd1;

  // chunk placement behind the words still held. Taking a word keeps the lane
  // position within a word, so the pool's ready only makes the last choice.
  wire [2:0] chunk_lanes = chunk_count[5:3] + {2'd0, |chunk_count[2:0]};
  wire       ready_take = end_word | ((fill <= 4'd7) & ~tail_pending);
  wire       ready_hold = (fill <= 4'd3) & (~tail_pending | empty_close);

  assign chunk_ready = ~reset & (take ? ready_take : ready_hold);

  wire accept = chunk_valid & chunk_ready;

  wire [575:0] chunk_wide = {192'd0, chunk_data};
  wire [575:0] placed = chunk_wide << {fill[1:0], 6'd0};
  wire [8:0]   placed_lanes = {3'd0, 6'b111111 >> (3'd6 - chunk_lanes)} << fill[1:0];
  wire [575:0] shifted = {256'd0, lanes[575:256]};

  // buffer state with and without a word taken, chosen by the pool's ready
  wire       accept_take = chunk_valid & ready_take;
  wire       accept_hold = chunk_valid & ready_hold;

  wire [575:0] lanes_next;

  genvar lane;

  generate
    for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane
      wire [63:0] hold_next = (accept_hold & placed_lanes[lane]) ? placed[64*lane +: 64] : lanes[64*lane +: 64];
      wire [63:0] take_next = end_word ? chunk_wide[64*lane +: 64] : ((accept_take & placed_lanes[lane]) ? placed[64*lane +: 64] : shifted[64*lane +: 64]);
      assign lanes_next[64*lane +: 64] = take ? take_next : hold_next;
    end
  endgenerate

  wire [3:0] fill_take = (end_word ? 4'd0 : fill - 4'd4) + (accept_take ? {1'b0, chunk_lanes} : 4'd0);
  wire [3:0] fill_hold = fill + (accept_hold ? {1'b0, chunk_lanes} : 4'd0);
  wire       tail_take = (accept_take & chunk_last) | (tail_pending & ~end_word);
  wire       tail_hold = (accept_hold & chunk_last) | (tail_pending & ~empty_close);
  wire       word_ready_take = (fill_take >= 4'd4) | (tail_take & (fill_take != 4'd0));
  wire       word_ready_hold = (fill_hold >= 4'd4) | (tail_hold & (fill_hold != 4'd0));
  wire       end_word_take = tail_take & (fill_take <= 4'd4);
  wire       end_word_hold = tail_hold & (fill_hold <= 4'd4);

  // join of segment records and verdicts
  wire        head_no_bytes = segment_head[34];
  wire [7:0]  head_tag = segment_head[33:26];
  wire [1:0]  head_row = segment_head[25:24];
  wire [7:0]  head_first_page = segment_head[23:16];
  wire [15:0] head_length = segment_head[15:0];

  wire [2:0]  verdict_head_zero = verdict_head[156:154];
  wire [7:0]  verdict_head_tag = verdict_head[153:146];
  wire [1:0]  verdict_head_rows = verdict_head[145:144];
  wire [47:0] verdict_head_bytes = verdict_head[143:96];
  wire [95:0] verdict_head_address = verdict_head[95:0];

  reg [15:0] row_bytes;
  reg [31:0] row_address;
  reg        row_zero;

  always @(*) begin
    case (head_row)
      2'd1: begin
        row_bytes = verdict_head_bytes[31:16];
        row_address = verdict_head_address[63:32];
        row_zero = verdict_head_zero[1];
      end
      2'd2: begin
        row_bytes = verdict_head_bytes[47:32];
        row_address = verdict_head_address[95:64];
        row_zero = verdict_head_zero[2];
      end
      default: begin
        row_bytes = verdict_head_bytes[15:0];
        row_address = verdict_head_address[31:0];
        row_zero = verdict_head_zero[0];
      end
    endcase
  end

  wire job_load = ~segment_empty & ~verdict_empty & (~job_valid_reg | job_ready) & ~reset;
  wire verdict_pop = job_load & (head_row == verdict_head_rows - 2'd1);
  wire verdict_accept = verdict_valid & ~verdict_full & ~reset;

  // rows that write nothing, found as the verdict arrives
  wire [2:0] verdict_zero;

  assign verdict_zero[0] = verdict_write_bytes[15:0] == 16'd0;
  assign verdict_zero[1] = verdict_write_bytes[31:16] == 16'd0;
  assign verdict_zero[2] = verdict_write_bytes[47:32] == 16'd0;

  wire active = reset | chunk_valid | (fill != 4'd0) | tail_pending | (close_state != CLOSE_IDLE) | link_valid
              | verdict_valid | (~segment_empty & ~verdict_empty) | job_valid_reg | stall;

  vrx_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) begin
    if (reset) begin
      fill <= 4'd0;
      tail_pending <= 1'b0;
      word_ready <= 1'b0;
      end_word <= 1'b0;
      new_page <= 1'b1;
      segment_paged <= 1'b0;
      word_index <= 3'd0;
      link_valid <= 1'b0;
      close_state <= CLOSE_IDLE;
      stall <= 1'b0;
      job_valid_reg <= 1'b0;
    end else begin
      fill <= take ? fill_take : fill_hold;
      tail_pending <= take ? tail_take : tail_hold;
      word_ready <= take ? word_ready_take : word_ready_hold;
      end_word <= take ? end_word_take : end_word_hold;

      if (take) begin
        word_index <= end_word ? 3'd0 : word_index + 3'd1;
        new_page <= end_word | (word_index == 3'd7);
        segment_paged <= ~end_word;
      end

      if (take & (needs_link | (end_word & link_free))) begin
        link_valid <= 1'b1;
      end else if (close_waiting & ~link_valid) begin
        link_valid <= 1'b1;
      end else if (link_valid & next_ready) begin
        link_valid <= 1'b0;
      end

      if (take & end_word) begin
        close_state <= (needs_link | ~link_free) ? CLOSE_LINK : CLOSE_RECORD;
      end else if (empty_close) begin
        close_state <= CLOSE_RECORD;
      end else if (close_waiting & ~link_valid) begin
        close_state <= CLOSE_RECORD;
      end else if (record_push) begin
        close_state <= CLOSE_IDLE;
      end

      stall <= word_ready & new_page & ~alloc_valid;

      if (job_load) begin
        job_valid_reg <= 1'b1;
      end else if (job_ready) begin
        job_valid_reg <= 1'b0;
      end
    end

    lanes <= lanes_next;

    if (accept) begin
      if (chunk_first) begin
        segment_tag <= chunk_tag;
        segment_row <= chunk_row;
        segment_bytes <= {10'd0, chunk_count};
      end else begin
        segment_bytes <= segment_bytes + {10'd0, chunk_count};
      end
    end

    if (take & new_page) begin
      page <= alloc_page;
    end
    if (take & new_page & ~segment_paged) begin
      segment_first_page <= alloc_page;
    end

    if (take & needs_link) begin
      link_page <= page;
      link_entry <= {alloc_page, 8'hFF};
    end else if (take & end_word & link_free) begin
      link_page <= final_page;
      link_entry <= {8'd0, last_count};
    end else if (close_waiting & ~link_valid) begin
      link_page <= close_page;
      link_entry <= {8'd0, close_last_count};
    end

    if (take & end_word) begin
      close_page <= final_page;
      close_last_count <= last_count;
      close_tag <= segment_tag;
      close_row <= segment_row;
      close_first_page <= segment_paged ? segment_first_page : alloc_page;
      close_length <= segment_bytes;
    end else if (empty_close) begin
      close_tag <= segment_tag;
      close_row <= segment_row;
      close_first_page <= 8'd0;
      close_length <= 16'd0;
    end

    if (job_load) begin
      job_drop_reg <= row_zero | head_no_bytes;
      job_first_page_reg <= head_first_page;
      job_length_reg <= head_length;
      job_address_reg <= row_address;
      job_write_bytes_reg <= row_bytes;
    end
  end

  // a record whose tag differs from its verdict's is a fault upstream. Both
  // checks wait for the root reset to end, because the reset stage holds no
  // known value before the first edge.
  always @(posedge gated_clock) begin
    if (job_load & ~reset_root) begin
      assert (head_tag == verdict_head_tag) else $error("writer %0d: segment tag %0d joined verdict tag %0d", PORT, head_tag, verdict_head_tag);
    end
    if (accept & ~reset_root) begin
      assert (chunk_empty == (chunk_count == 6'd0)) else $error("writer %0d: empty flag and byte count disagree", PORT);
    end
  end

  vrx_writer_fifo #(
    .WIDTH      (35),
    .DEPTH_BITS (3)
  ) u_segments (
    .clock     (gated_clock),
    .reset     (reset),
    .push      (record_push & ~reset),
    .push_data ({close_length == 16'd0, close_tag, close_row, close_first_page, close_length}),
    .pop       (job_load),
    .empty     (segment_empty),
    .full      (segment_full),
    .head      (segment_head)
  );

  // the verdicts of the port share one output of the context engine, so a full
  // buffer here would hold back the other port's verdicts and the jobs that free
  // pages. Five covers every frame whose header can pass while its last segment
  // waits for a page: one here and one each in the parser output, the lane slice
  // and the two lane chunks.
  vrx_writer_fifo #(
    .WIDTH      (157),
    .DEPTH_BITS (3),
    .DEPTH      (5)
  ) u_verdicts (
    .clock     (gated_clock),
    .reset     (reset),
    .push      (verdict_accept),
    .push_data ({verdict_zero, verdict_tag, verdict_rows, verdict_write_bytes, verdict_address}),
    .pop       (verdict_pop),
    .empty     (verdict_empty),
    .full      (verdict_full),
    .head      (verdict_head)
  );

  assign alloc_ready = take & new_page;

  assign next_valid = link_valid;
  assign next_page = link_page;
  assign next_entry = link_entry;

  assign pool_valid = word_valid;
  assign pool_bank = word_index;
  assign pool_row = new_page ? alloc_page : page;
  assign pool_data = lanes[255:0];

  assign verdict_ready = ~verdict_full & ~reset;

  assign job_valid = job_valid_reg;
  assign job_drop = job_drop_reg;
  assign job_first_page = job_first_page_reg;
  assign job_length = job_length_reg;
  assign job_address = job_address_reg;
  assign job_write_bytes = job_write_bytes_reg;

  assign ev_pool_stall = stall;

  assign idle = (fill == 4'd0) & ~tail_pending & (close_state == CLOSE_IDLE) & ~link_valid & segment_empty & verdict_empty & ~job_valid_reg;

endmodule
