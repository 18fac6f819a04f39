module vrx_page_alloc (
  input         clock,
  input         reset_root,
  input         test_mode,

  output        alloc0_valid,
  output [7:0]  alloc0_page,
  input         alloc0_ready,

  output        alloc1_valid,
  output [7:0]  alloc1_page,
  input         alloc1_ready,

  input         next0_valid,
  output        next0_ready,
  input  [7:0]  next0_page,
  input  [15:0] next0_entry,

  input         next1_valid,
  output        next1_ready,
  input  [7:0]  next1_page,
  input  [15:0] next1_entry,

  input         next_read_valid,
  output        next_read_ready,
  input  [7:0]  next_read_page,
  output        next_read_data_valid,
  output [15:0] next_read_entry,

  input         free_valid,
  output        free_ready,
  input  [7:0]  free_page,

  output        init_done,
  output        idle
);

  reg reset;

  always @(posedge clock) begin
    reset <= reset_root;
  end

  wire gated_clock;

  // free list state
  reg        filled;
  reg [4:0]  fill_word;
  reg        push_valid;
  reg [7:0]  push_page;
  reg [7:0]  write_pointer;
  reg [7:0]  read_pointer;
  reg [8:0]  stored_count;
  reg [2:0]  stage_lane;
  reg [3:0]  stage_count;
  reg        stage_turn;

  // pages handed to each writer, two deep
  reg [1:0]  slot0_count;
  reg [7:0]  slot0_head;
  reg [7:0]  slot0_tail;
  reg [1:0]  slot1_count;
  reg [7:0]  slot1_head;
  reg [7:0]  slot1_tail;
  reg [8:0]  free_total;

  // next pointer state
  reg        next_turn;
  reg        table_write_valid;
  reg [7:0]  table_write_page;
  reg [15:0] table_write_entry;
  reg        lookup_valid;
  reg [7:0]  lookup_page;
  reg        lookup_data_valid;
  reg [1:0]  lookup_lane;
  reg        result_valid;
  reg [15:0] result_entry;

  wire [63:0] list_read_data;
  wire [63:0] table_read_data;

  // free list writes, the fill after reset and then pushed pages
  wire push_accept = free_valid & filled & ~reset;

  wire [63:0] fill_data;

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_fill
      assign fill_data[8*lane +: 8] = {fill_word, lane[2:0]};
    end
  endgenerate

  wire        list_write_enable = ~filled | push_valid;
  wire [5:0]  list_write_address = filled ? {1'b0, write_pointer[7:3]} : {1'b0, fill_word};
  wire [63:0] list_write_data = filled ? {8{push_page}} : fill_data;
  wire [63:0] list_write_mask = filled ? (64'hFF << {write_pointer[2:0], 3'd0}) : {64{1'b1}};
  wire [3:0]  list_write_count = filled ? {3'd0, push_valid} : 4'd8;

  // hand out pages from the staged word. When pages run short each writer
  // holds one at most, so that a writer that waits on the other port's
  // segment never sits on the last free pages.
  wire plenty = stored_count >= 9'd4;
  wire want0 = (slot0_count == 2'd0) | ((slot0_count == 2'd1) & plenty);
  wire want1 = (slot1_count == 2'd0) | ((slot1_count == 2'd1) & plenty);
  wire give0 = want0 & (stage_count != 4'd0) & (~want1 | (stage_count != 4'd1) | ~stage_turn);
  wire give1 = want1 & (stage_count != 4'd0) & (~want0 | (stage_count != 4'd1) | stage_turn);

  wire [3:0] given = {3'd0, give0} + {3'd0, give1};
  wire [2:0] lane1 = stage_lane + {2'd0, give0};

  wire [7:0] stage_page0 = list_read_data[8*stage_lane +: 8];
  wire [7:0] stage_page1 = list_read_data[8*lane1 +: 8];

  // fetch the next word once the staged one runs out
  wire [3:0] word_room = 4'd8 - {1'b0, read_pointer[2:0]};
  wire [3:0] fetch_count = (stored_count < {5'd0, word_room}) ? stored_count[3:0] : word_room;
  wire       fetch = (stage_count == given) & (stored_count != 9'd0) & ~reset;

  wire pop0 = alloc0_valid & alloc0_ready;
  wire pop1 = alloc1_valid & alloc1_ready;

  // next pointer writes, round robin
  wire grant0 = next0_valid & ~reset & (~next1_valid | ~next_turn);
  wire grant1 = next1_valid & ~reset & (~next0_valid | next_turn);

  wire lookup_accept = next_read_valid & ~reset;

  wire active = reset | ~filled | free_valid | push_valid | ((stored_count != 9'd0) & (stage_count == 4'd0))
              | ((want0 | want1) & (stage_count != 4'd0)) | next0_valid | next1_valid | table_write_valid
              | next_read_valid | lookup_valid | lookup_data_valid | result_valid;

  vrx_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) begin
    if (reset) begin
      filled <= 1'b0;
      fill_word <= 5'd0;
      push_valid <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored_count <= 9'd0;
      stage_lane <= 3'd0;
      stage_count <= 4'd0;
      stage_turn <= 1'b0;
    end else begin
      if (~filled) begin
        fill_word <= fill_word + 5'd1;
        filled <= fill_word == 5'd31;
      end
      push_valid <= push_accept;
      write_pointer <= write_pointer + {4'd0, list_write_count};
      if (fetch) begin
        read_pointer <= read_pointer + {4'd0, fetch_count};
        stored_count <= stored_count + {5'd0, list_write_count} - {5'd0, fetch_count};
        stage_lane <= read_pointer[2:0];
        stage_count <= fetch_count;
      end else begin
        stored_count <= stored_count + {5'd0, list_write_count};
        stage_lane <= stage_lane + given[2:0];
        stage_count <= stage_count - given;
      end
      if (want0 & want1 & (stage_count == 4'd1)) begin
        stage_turn <= ~stage_turn;
      end
    end
    if (push_accept) begin
      push_page <= free_page;
    end
  end

  // slots and the free count change on every pop, so they run on the free clock
  always @(posedge clock) begin
    if (reset) begin
      slot0_count <= 2'd0;
      slot1_count <= 2'd0;
      free_total <= 9'd0;
    end else begin
      slot0_count <= slot0_count + {1'b0, give0} - {1'b0, pop0};
      slot1_count <= slot1_count + {1'b0, give1} - {1'b0, pop1};
      free_total <= free_total + {5'd0, list_write_count} - {8'd0, pop0} - {8'd0, pop1};
    end
    if (pop0 | (slot0_count == 2'd0)) begin
      slot0_head <= (slot0_count == 2'd2) ? slot0_tail : stage_page0;
    end
    if (give0) begin
      slot0_tail <= stage_page0;
    end
    if (pop1 | (slot1_count == 2'd0)) begin
      slot1_head <= (slot1_count == 2'd2) ? slot1_tail : stage_page1;
    end
    if (give1) begin
      slot1_tail <= stage_page1;
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      next_turn <= 1'b0;
      table_write_valid <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_data_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (grant0 | grant1) begin
        next_turn <= grant0;
      end
      table_write_valid <= grant0 | grant1;
      lookup_valid <= lookup_accept;
      lookup_data_valid <= lookup_valid;
      result_valid <= lookup_data_valid;
    end
    if (grant0 | grant1) begin
      table_write_page <= grant1 ? next1_page : next0_page;
      table_write_entry <= grant1 ? next1_entry : next0_entry;
    end
    if (lookup_accept) begin
      lookup_page <= next_read_page;
    end
    if (lookup_valid) begin
      lookup_lane <= lookup_page[1:0];
    end
    if (lookup_data_valid) begin
      result_entry <= table_read_data[16*lookup_lane +: 16];
    end
  end

  vrx_ram_2c_64x64 u_free_list (
    .write_clock   (clock),
    .write_enable  (list_write_enable & ~reset),
    .write_address (list_write_address),
    .write_data    (list_write_data),
    .write_mask    (list_write_mask),
    .read_clock    (clock),
    .read_enable   (fetch),
    .read_address  ({1'b0, read_pointer[7:3]}),
    .read_data     (list_read_data)
  );

  vrx_ram_2c_64x64 u_next_table (
    .write_clock   (clock),
    .write_enable  (table_write_valid),
    .write_address (table_write_page[7:2]),
    .write_data    ({4{table_write_entry}}),
    .write_mask    (64'hFFFF << {table_write_page[1:0], 4'd0}),
    .read_clock    (clock),
    .read_enable   (lookup_valid),
    .read_address  (lookup_page[7:2]),
    .read_data     (table_read_data)
  );

  assign alloc0_valid = slot0_count != 2'd0;
  assign alloc0_page = slot0_head;
  assign alloc1_valid = slot1_count != 2'd0;
  assign alloc1_page = slot1_head;

  assign next0_ready = grant0;
  assign next1_ready = grant1;

  assign next_read_ready = ~reset;
  assign next_read_data_valid = result_valid;
  assign next_read_entry = result_entry;

  assign free_ready = filled & ~reset;

  assign init_done = filled;
  assign idle = filled & (free_total == 9'd256);

endmodule
