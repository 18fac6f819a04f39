module vrx_lanes #(
  parameter LANES = 4
) (
  input                  clock,
  input                  reset_root,
  input                  test_mode,

  input                  slice0_valid,
  output                 slice0_ready,
  input  [511:0]         slice0_data,
  input  [5:0]           slice0_start,
  input  [6:0]           slice0_count,
  input                  slice0_first,
  input                  slice0_last,
  input                  slice0_empty,
  input  [1:0]           slice0_row,
  input  [7:0]           slice0_tag,

  input                  slice1_valid,
  output                 slice1_ready,
  input  [511:0]         slice1_data,
  input  [5:0]           slice1_start,
  input  [6:0]           slice1_count,
  input                  slice1_first,
  input                  slice1_last,
  input                  slice1_empty,
  input  [1:0]           slice1_row,
  input  [7:0]           slice1_tag,

  output [1:0]           chunk_valid,
  input  [1:0]           chunk_ready,
  output [LANES*64-1:0]  chunk_data,
  output [5:0]           chunk_count,
  output                 chunk_first,
  output                 chunk_last,
  output                 chunk_empty,
  output [1:0]           chunk_row,
  output [7:0]           chunk_tag,

  output                 idle
);

  localparam CHUNK = LANES * 8;
  localparam WIDTH = LANES * 64;

  localparam [6:0] CHUNK_BYTES = 7'(CHUNK);
  localparam [6:0] PAIR_BYTES = 7'(2 * CHUNK);
  localparam [5:0] CHUNK_COUNT = 6'(CHUNK);

  localparam [2:0] CHUNK_LANES = 3'(LANES);

  // lanes that each step of the lane turn must keep
  localparam SPAN1 = (2 * LANES < 8) ? 2 * LANES : 8;
  localparam SPAN2 = (SPAN1 + 1 < 8) ? SPAN1 + 1 : 8;
  localparam SPAN4 = (SPAN1 + 3 < 8) ? SPAN1 + 3 : 8;

  reg reset;

  always @(posedge clock) begin
    reset <= reset_root;
  end

  wire gated_clock;

  // slice being cut into chunks
  reg         slice_valid;
  reg [511:0] slice_data;
  reg [2:0]   slice_lane;
  reg         slice_last;
  reg [1:0]   slice_row;
  reg [7:0]   slice_tag;
  reg         slice_port;

  // bytes carried over to the next chunk
  reg [WIDTH-1:0] held;
  reg [5:0]       held_count;

  // held and unread slice bytes, and how they compare with one and two chunks
  reg [6:0]       total;
  reg             over_one;
  reg             over_two;

  reg         segment_open;
  reg         segment_port;
  reg         last_port;
  reg         segment_started;

  // two chunk registers in turn, so that the writer's ready stops here
  reg [1:0]       queue_valid;
  reg             queue_write;
  reg             queue_read;
  reg [WIDTH-1:0] queue_data [0:1];
  reg [5:0]       queue_count [0:1];
  reg [1:0]       queue_first;
  reg [1:0]       queue_last;
  reg [1:0]       queue_empty;
  reg [1:0]       queue_row [0:1];
  reg [7:0]       queue_tag [0:1];
  reg [1:0]       queue_port;

  // cut decision
  wire split = slice_valid & over_one & (slice_last | over_two);
  wire carry = slice_valid & over_one & ~slice_last & ~over_two;
  wire closing = slice_valid & ~over_one & slice_last;
  wire absorb = slice_valid & ~over_one & ~slice_last;

  wire emit = (split | carry | closing) & ~(&queue_valid) & ~reset;
  wire pop = ((carry | closing) & emit) | (absorb & ~reset);

  reg [5:0] held_count_next;

  always @(*) begin
    if (split & emit) begin
      held_count_next = 6'd0;
    end else if (carry & emit) begin
      held_count_next = total[5:0] - CHUNK_COUNT;
    end else if (closing & emit) begin
      held_count_next = 6'd0;
    end else if (absorb & ~reset) begin
      held_count_next = total[5:0];
    end else begin
      held_count_next = held_count;
    end
  end

  // port choice, round robin between whole segments
  wire both_valid = slice0_valid & slice1_valid;
  wire choice = segment_open ? segment_port : (both_valid ? ~last_port : slice1_valid);
  wire room = ~slice_valid | pop;
  wire load = room & ~reset & (choice ? slice1_valid : slice0_valid);

  assign slice0_ready = room & ~reset & ~choice;
  assign slice1_ready = room & ~reset & choice;

  wire [511:0] load_data = choice ? slice1_data : slice0_data;
  wire [5:0]   load_start = choice ? slice1_start : slice0_start;
  wire [6:0]   load_count = choice ? slice1_count : slice0_count;
  wire         load_first = choice ? slice1_first : slice0_first;
  wire         load_last = choice ? slice1_last : slice0_last;
  wire [1:0]   load_row = choice ? slice1_row : slice0_row;
  wire [7:0]   load_tag = choice ? slice1_tag : slice0_tag;

  // byte realignment, window byte k is slice byte (offset + k). Every offset
  // used on one slice has the same byte within a lane, so the slice is turned
  // by that much as it is stored, and by whole lanes as it is read.
  wire [2:0] held_low = ~slice_valid ? held_count[2:0] : (slice_last ? 3'd0 : total[2:0]);
  wire [2:0] byte_turn = load_start[2:0] - held_low;
  wire [5:0] load_offset = load_start - held_count_next;

  reg [511:0] turned;

  always @(*) begin
    turned = load_data;
    if (byte_turn[2]) begin
      turned = {turned[31:0], turned[511:32]};
    end
    if (byte_turn[1]) begin
      turned = {turned[15:0], turned[511:16]};
    end
    if (byte_turn[0]) begin
      turned = {turned[7:0], turned[511:8]};
    end
  end

  wire [64*SPAN4-1:0] step4;
  wire [64*SPAN2-1:0] step2;
  wire [64*SPAN1-1:0] step1;
  wire [2*WIDTH-1:0]  window;

  genvar index;

  generate
    for (index = 0; index < SPAN4; index = index + 1) begin : g_step4
      assign step4[64*index +: 64] = slice_lane[2] ? slice_data[64*((index + 4) % 8) +: 64] : slice_data[64*index +: 64];
    end
    for (index = 0; index < SPAN2; index = index + 1) begin : g_step2
      assign step2[64*index +: 64] = slice_lane[1] ? step4[64*((index + 2) % 8) +: 64] : step4[64*index +: 64];
    end
    for (index = 0; index < SPAN1; index = index + 1) begin : g_step1
      assign step1[64*index +: 64] = slice_lane[0] ? step2[64*((index + 1) % 8) +: 64] : step2[64*index +: 64];
    end
    for (index = 0; index < 2 * LANES; index = index + 1) begin : g_window
      assign window[64*index +: 64] = step1[64*(index % 8) +: 64];
    end
  endgenerate

  wire [WIDTH-1:0] window_high = window[2*WIDTH-1:WIDTH];
  wire [WIDTH-1:0] merged;

  generate
    for (index = 0; index < CHUNK; index = index + 1) begin : g_merge
      assign merged[8*index +: 8] = (index < held_count) ? held[8*index +: 8] : window[8*index +: 8];
    end
  endgenerate

  reg [6:0] total_next;

  always @(*) begin
    if (load) begin
      total_next = {1'b0, held_count_next} + load_count;
    end else if (slice_valid & ~pop) begin
      total_next = (split & emit) ? total - CHUNK_BYTES : total;
    end else begin
      total_next = {1'b0, held_count_next};
    end
  end

  wire [5:0] emit_count = closing ? total[5:0] : CHUNK_COUNT;
  wire       emit_empty = closing & (total == 7'd0);

  wire head_valid = queue_valid[queue_read];
  wire head_port = queue_port[queue_read];
  wire accepted = head_valid & (head_port ? chunk_ready[1] : chunk_ready[0]);

  wire active = reset | slice0_valid | slice1_valid | slice_valid | (|queue_valid);

  vrx_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) begin
    if (reset) begin
      slice_valid <= 1'b0;
      held_count <= 6'd0;
      total <= 7'd0;
      over_one <= 1'b0;
      over_two <= 1'b0;
      segment_open <= 1'b0;
      segment_port <= 1'b0;
      last_port <= 1'b1;
      segment_started <= 1'b0;
      queue_valid <= 2'b00;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      slice_valid <= load | (slice_valid & ~pop);
      held_count <= held_count_next;
      total <= total_next;
      over_one <= total_next > CHUNK_BYTES;
      over_two <= total_next > PAIR_BYTES;

      if (load) begin
        segment_open <= ~load_last;
        segment_port <= choice;
        last_port <= choice;
      end

      if (load & load_first) begin
        segment_started <= 1'b0;
      end else if (emit) begin
        segment_started <= 1'b1;
      end

      if (emit) begin
        queue_write <= ~queue_write;
      end
      if (accepted) begin
        queue_read <= ~queue_read;
      end
      if (emit & queue_write) begin
        queue_valid[1] <= 1'b1;
      end else if (accepted & queue_read) begin
        queue_valid[1] <= 1'b0;
      end
      if (emit & ~queue_write) begin
        queue_valid[0] <= 1'b1;
      end else if (accepted & ~queue_read) begin
        queue_valid[0] <= 1'b0;
      end
    end

    if (load) begin
      slice_data <= turned;
      slice_lane <= load_offset[5:3];
      slice_last <= load_last;
      slice_row <= load_row;
      slice_tag <= load_tag;
      slice_port <= choice;
    end else if (split & emit) begin
      slice_lane <= slice_lane + CHUNK_LANES;
    end

    if (carry & emit) begin
      held <= window_high;
    end else if (absorb) begin
      held <= merged;
    end

    if (emit) begin
      queue_data[queue_write] <= merged;
      queue_count[queue_write] <= emit_count;
      queue_first[queue_write] <= ~segment_started;
      queue_last[queue_write] <= closing;
      queue_empty[queue_write] <= emit_empty;
      queue_row[queue_write] <= slice_row;
      queue_tag[queue_write] <= slice_tag;
      queue_port[queue_write] <= slice_port;
    end
  end

  // an empty slice is a whole segment without bytes, and the byte turn
  // taken from registers must match the offset of the held bytes. Both are
  // checked only outside the root reset, because the reset stage holds no
  // known value before the first edge.
  always @(posedge gated_clock) begin
    if (load & ~reset_root) begin
      assert (!(choice ? slice1_empty : slice0_empty) || (load_count == 7'd0 && load_first && load_last)) else $error("lanes: empty slice with bytes or inside a segment");
      assert (load_offset[2:0] == byte_turn) else $error("lanes: byte turn %0d for offset %0d", byte_turn, load_offset);
    end
  end

  assign chunk_valid = {head_valid & head_port, head_valid & ~head_port};
  assign chunk_data = queue_data[queue_read];
  assign chunk_count = queue_count[queue_read];
  assign chunk_first = queue_first[queue_read];
  assign chunk_last = queue_last[queue_read];
  assign chunk_empty = queue_empty[queue_read];
  assign chunk_row = queue_row[queue_read];
  assign chunk_tag = queue_tag[queue_read];

  assign idle = ~slice_valid & ~(|queue_valid) & ~segment_open & (held_count == 6'd0);

endmodule
