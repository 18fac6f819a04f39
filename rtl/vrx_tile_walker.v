module vrx_tile_walker (
  input             clock,
  input             reset,

  input             job0_valid,
  output            job0_ready,
  input             job0_drop,
  input      [7:0]  job0_first_page,
  input      [15:0] job0_length,
  input      [31:0] job0_address,
  input      [15:0] job0_write_bytes,

  input             job1_valid,
  output            job1_ready,
  input             job1_drop,
  input      [7:0]  job1_first_page,
  input      [15:0] job1_length,
  input      [31:0] job1_address,
  input      [15:0] job1_write_bytes,

  output            next_read_valid,
  input             next_read_ready,
  output reg [7:0]  next_read_page,
  input             next_read_data_valid,
  input      [7:0]  next_read_next_page,

  output            read_valid,
  input             read_ready,
  output     [2:0]  read_bank,
  output     [7:0]  read_row,
  input             read_data_valid,

  output            free_valid,
  input             free_ready,
  output reg [7:0]  free_page,

  input             space_ok,
  output            reserve_one,
  output            reserve_two,

  output            word_first,
  output            word_last,
  output            word_flush,
  output     [4:0]  word_shift,

  output            row_valid,
  output     [31:0] row_address,
  output     [15:0] row_bytes,
  input             row_pop,

  output            busy
);

  localparam [1:0] NEXT_NONE = 2'd0;
  localparam [1:0] NEXT_REQUEST = 2'd1;
  localparam [1:0] NEXT_WAIT = 2'd2;
  localparam [1:0] NEXT_READY = 2'd3;

  // one staged job a port
  wire        staged0_valid;
  wire        staged0_take;
  wire        staged0_drop;
  wire        staged0_pages;
  wire [7:0]  staged0_page;
  wire [15:0] staged0_length;
  wire [31:0] staged0_address;
  wire [15:0] staged0_bytes;

  wire        staged1_valid;
  wire        staged1_take;
  wire        staged1_drop;
  wire        staged1_pages;
  wire [7:0]  staged1_page;
  wire [15:0] staged1_length;
  wire [31:0] staged1_address;
  wire [15:0] staged1_bytes;

  vrx_tile_stage u_stage0 (
    .clock           (clock),
    .reset           (reset),
    .job_valid       (job0_valid),
    .job_ready       (job0_ready),
    .job_drop        (job0_drop),
    .job_first_page  (job0_first_page),
    .job_length      (job0_length),
    .job_address     (job0_address),
    .job_write_bytes (job0_write_bytes),
    .staged_valid    (staged0_valid),
    .staged_take     (staged0_take),
    .staged_drop     (staged0_drop),
    .staged_pages    (staged0_pages),
    .staged_page     (staged0_page),
    .staged_length   (staged0_length),
    .staged_address  (staged0_address),
    .staged_bytes    (staged0_bytes)
  );

  vrx_tile_stage u_stage1 (
    .clock           (clock),
    .reset           (reset),
    .job_valid       (job1_valid),
    .job_ready       (job1_ready),
    .job_drop        (job1_drop),
    .job_first_page  (job1_first_page),
    .job_length      (job1_length),
    .job_address     (job1_address),
    .job_write_bytes (job1_write_bytes),
    .staged_valid    (staged1_valid),
    .staged_take     (staged1_take),
    .staged_drop     (staged1_drop),
    .staged_pages    (staged1_pages),
    .staged_page     (staged1_page),
    .staged_length   (staged1_length),
    .staged_address  (staged1_address),
    .staged_bytes    (staged1_bytes)
  );

  // round robin between the ports
  reg prefer_one;

  wire        pick_one = staged1_valid & (prefer_one | ~staged0_valid);
  wire        pick_valid = staged0_valid | staged1_valid;
  wire        pick_drop = pick_one ? staged1_drop : staged0_drop;
  wire        pick_pages = pick_one ? staged1_pages : staged0_pages;
  wire [7:0]  pick_page = pick_one ? staged1_page : staged0_page;
  wire [15:0] pick_length = pick_one ? staged1_length : staged0_length;
  wire [31:0] pick_address = pick_one ? staged1_address : staged0_address;
  wire [15:0] pick_bytes = pick_one ? staged1_bytes : staged0_bytes;

  // more than one page
  wire pick_more_pages = (pick_length[15:9] != 7'd0) | (pick_length[8] & (pick_length[7:0] != 8'd0));

  // walker state
  reg        active;
  reg        data_left;
  reg [7:0]  page;
  reg [15:0] length_left;
  reg [7:0]  pages_after_next;
  reg [15:0] bytes_left;
  reg [2:0]  word;
  reg        page_words_done;
  reg        page_had_data;
  reg        first;
  reg [4:0]  shift;
  reg [1:0]  next_state;
  reg [7:0]  next_page;
  reg        next_request;
  reg        free_offer;

  wire request_not_empty;
  wire request_not_full;
  wire meta_not_empty;
  wire meta_not_full;
  wire free_queue_not_empty;
  wire free_queue_not_full;
  wire row_not_empty;
  wire row_not_full;

  // a row whose last bytes spill past a beat boundary ends on a beat of its own
  wire       whole_words = bytes_left[4:0] == 5'd0;
  wire [5:0] tail_sum = {1'b0, shift} + {1'b0, bytes_left[4:0]};
  wire       flush = whole_words ? (shift != 5'd0) : (tail_sum > 6'd32);

  // data reads
  wire data_pending = active & data_left & ~page_words_done;
  wire issue = data_pending & request_not_full & meta_not_full & space_ok;
  wire issue_row_last = (bytes_left[15:6] == 10'd0) & (~bytes_left[5] | (bytes_left[4:0] == 5'd0));
  wire issue_page_last = issue_row_last | (word == 3'd7);
  wire issue_flush = issue_row_last & flush;

  // page and job ends
  wire next_known = (next_state == NEXT_NONE) | (next_state == NEXT_READY);
  wire page_data_done = ~data_pending | (issue & issue_page_last);
  wire page_finish = active & page_data_done & next_known & free_queue_not_full;
  wire page_last = next_state == NEXT_NONE;
  wire job_done = page_finish & page_last;
  wire page_change = page_finish & ~page_last;

  // next job
  wire load = pick_valid & (~active | job_done) & (pick_drop | row_not_full);
  wire load_row = load & ~pick_drop;

  assign staged0_take = load & ~pick_one;
  assign staged1_take = load & pick_one;

  always @(posedge clock) begin
    if (reset) begin
      prefer_one <= 1'b0;
    end else if (load) begin
      prefer_one <= ~pick_one;
    end
  end

  // next pointer requests, one at a time, each for the page being walked
  wire next_from_load = load & pick_pages & pick_more_pages;
  wire next_from_page = page_change & ((length_left[15:10] != 6'd0) | (length_left[9] & (length_left[8:0] != 9'd0)));
  wire next_issue = (next_state == NEXT_REQUEST) & ~next_request;

  always @(posedge clock) begin
    if (reset) begin
      next_state <= NEXT_NONE;
    end else if (load) begin
      next_state <= next_from_load ? NEXT_REQUEST : NEXT_NONE;
    end else if (page_change) begin
      next_state <= next_from_page ? NEXT_REQUEST : NEXT_NONE;
    end else if (next_issue) begin
      next_state <= NEXT_WAIT;
    end else if ((next_state == NEXT_WAIT) & next_read_data_valid) begin
      next_state <= NEXT_READY;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      next_request <= 1'b0;
    end else if (next_issue) begin
      next_request <= 1'b1;
    end else if (next_read_ready) begin
      next_request <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (next_issue) begin
      next_read_page <= page;
    end
    if (next_read_data_valid) begin
      next_page <= next_read_next_page;
    end
  end

  // walk
  always @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
    end else if (load) begin
      active <= pick_pages;
    end else if (job_done) begin
      active <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      data_left <= 1'b0;
      page_words_done <= 1'b0;
      page_had_data <= 1'b0;
      word <= 3'd0;
    end else begin
      if (issue) begin
        word <= word + 3'd1;
        page_had_data <= 1'b1;
        if (word == 3'd7) begin
          page_words_done <= 1'b1;
        end
        if (issue_row_last) begin
          data_left <= 1'b0;
        end
      end
      if (page_change) begin
        word <= 3'd0;
        page_words_done <= 1'b0;
        page_had_data <= 1'b0;
      end
      if (load) begin
        data_left <= ~pick_drop;
        word <= 3'd0;
        page_words_done <= 1'b0;
        page_had_data <= 1'b0;
      end
    end
  end

  always @(posedge clock) begin
    if (issue) begin
      first <= 1'b0;
      bytes_left[15:5] <= bytes_left[15:5] - 11'd1;
    end
    if (page_change) begin
      page <= next_page;
      length_left[15:8] <= pages_after_next;
    end
    if (load) begin
      page <= pick_page;
      length_left <= pick_length;
      bytes_left <= pick_bytes;
      first <= 1'b1;
      shift <= pick_address[4:0];
    end
  end

  // page count after the next page change
  // a page change waits for a next pointer, which takes at least two cycles
  // from the change or load before, so this register is always up to date
  always @(posedge clock) begin
    pages_after_next <= length_left[15:8] - 8'd1;
  end

  // requests to the pool
  // a gap follows the last read of a row that ends on a beat of its own,
  // so that the burst split has a free cycle for that beat
  wire [11:0] request_head;
  wire        request_pop = read_valid & read_ready;
  reg         read_gap;

  vrx_tile_queue #(
    .WIDTH      (12),
    .DEPTH_BITS (1)
  ) u_requests (
    .clock     (clock),
    .reset     (reset),
    .push      (issue),
    .push_data ({issue_flush, word, page}),
    .pop       (request_pop),
    .head      (request_head),
    .not_empty (request_not_empty),
    .not_full  (request_not_full)
  );

  always @(posedge clock) begin
    if (reset) begin
      read_gap <= 1'b0;
    end else begin
      read_gap <= request_pop & request_head[11];
    end
  end

  assign read_valid = request_not_empty & ~read_gap & ~reset;
  assign read_bank = request_head[10:8];
  assign read_row = request_head[7:0];

  // flags of each read, in request order
  wire [8:0] meta_head;

  vrx_tile_queue #(
    .WIDTH      (9),
    .DEPTH_BITS (3)
  ) u_meta (
    .clock     (clock),
    .reset     (reset),
    .push      (issue),
    .push_data ({issue_page_last, first, issue_row_last, issue_flush, shift}),
    .pop       (read_data_valid),
    .head      (meta_head),
    .not_empty (meta_not_empty),
    .not_full  (meta_not_full)
  );

  assign word_shift = meta_head[4:0];
  assign word_flush = meta_head[5];
  assign word_last = meta_head[6];
  assign word_first = meta_head[7];

  // page frees
  // a page that was read waits for its last word to return, since the
  // allocator may hand it out again at once
  wire [8:0] free_head;
  wire       free_open = ~free_offer | free_ready;
  wire       head_waits = free_head[8];
  reg  [4:0] tokens;

  wire token_in = read_data_valid & meta_head[8];
  wire free_queue_pop = free_queue_not_empty & (~head_waits | (tokens != 5'd0)) & free_open;
  wire token_out = free_queue_pop & head_waits;

  vrx_tile_queue #(
    .WIDTH      (9),
    .DEPTH_BITS (3)
  ) u_frees (
    .clock     (clock),
    .reset     (reset),
    .push      (page_finish),
    .push_data ({page_had_data | issue, page}),
    .pop       (free_queue_pop),
    .head      (free_head),
    .not_empty (free_queue_not_empty),
    .not_full  (free_queue_not_full)
  );

  always @(posedge clock) begin
    if (reset) begin
      tokens <= 5'd0;
      free_offer <= 1'b0;
    end else begin
      tokens <= tokens + {4'd0, token_in} - {4'd0, token_out};
      free_offer <= free_queue_pop | (free_offer & ~free_ready);
    end
    if (free_queue_pop) begin
      free_page <= free_head[7:0];
    end
  end

  // rows for the burst split
  wire [47:0] row_head;

  vrx_tile_queue #(
    .WIDTH      (48),
    .DEPTH_BITS (3)
  ) u_rows (
    .clock     (clock),
    .reset     (reset),
    .push      (load_row),
    .push_data ({pick_address, pick_bytes}),
    .pop       (row_pop),
    .head      (row_head),
    .not_empty (row_not_empty),
    .not_full  (row_not_full)
  );

  assign row_valid = row_not_empty;
  assign row_address = row_head[47:16];
  assign row_bytes = row_head[15:0];

  assign next_read_valid = next_request & ~reset;
  assign free_valid = free_offer & ~reset;

  // slots in the tile fifo
  assign reserve_one = issue & ~issue_flush;
  assign reserve_two = issue & issue_flush;

  assign busy = staged0_valid | staged1_valid | active | request_not_empty | read_gap | next_request
              | meta_not_empty | free_queue_not_empty | free_offer | row_not_empty;

endmodule
