module vrx_context (
  input          clock,
  input          reset_root,
  input          test_mode,

  input          look_valid,
  output         look_ready,
  input          look_port,
  input          look_hit,
  input  [6:0]   look_flow,
  input  [7:0]   look_tag,
  input  [1:0]   look_verdict,
  input  [31:0]  look_ext_seq,
  input          look_marker,
  input  [1:0]   look_rows,
  input  [47:0]  look_row_length,
  input  [44:0]  look_row_number,
  input  [44:0]  look_row_offset,

  input          cmd_valid,
  output         cmd_ready,
  input  [1:0]   cmd_op,
  input  [6:0]   cmd_flow,
  input  [63:0]  cmd_geom0,
  input  [63:0]  cmd_geom1,
  output         cmd_done,
  output [255:0] cmd_read_data,

  output [1:0]   verdict_valid,
  input  [1:0]   verdict_ready,
  output [7:0]   verdict_tag,
  output [1:0]   verdict_rows,
  output [47:0]  verdict_write_bytes,
  output [95:0]  verdict_address,

  output [1:0]   ev_accepted,
  output         ev_noflow,

  output         init_done
);

  reg          reset;
  wire         gated_clock;
  wire         clock_enable;

  reg  [6:0]   clear_flow;
  reg          cleared;

  reg          command_pending;
  reg          command_active;
  reg          command_geometry;
  reg  [6:0]   command_flow;
  reg          command_answer;

  reg  [3:1]   slot_stage;
  reg  [5:1]   header_stage;
  reg  [3:1]   geometry_stage;
  reg          read_stage;
  reg  [1:0]   outstanding;

  reg  [6:0]   slot_flow;
  reg          slot_port;
  reg  [7:0]   slot_tag;
  reg          slot_accept;
  reg  [31:0]  slot_ext_seq;
  reg          slot_marker;
  reg  [1:0]   slot_rows;
  reg  [47:0]  slot_row_length;
  reg  [44:0]  slot_row_number;
  reg  [44:0]  slot_row_offset;
  reg  [14:0]  slot_last_row;
  reg  [14:0]  slot_last_offset;
  reg  [13:0]  slot_last_length;

  reg  [31:0]  seq_next;
  reg  [14:0]  first_row_before;
  reg          first_offset_zero;
  reg          first_at_origin;
  reg  [13:0]  last_length_product;

  reg  [63:0]  word0;
  reg  [63:0]  word1;
  reg  [63:0]  word2;
  reg  [63:0]  word3;

  reg          sequence_gap;
  reg          position_error;
  reg  [31:0]  frames_next;
  reg  [15:0]  gaps_next;
  reg  [15:0]  errors_next;
  reg  [14:0]  end_offset;

  reg          assembly_full;
  reg          assembly_port;
  reg  [7:0]   assembly_tag;
  reg  [1:0]   assembly_rows;
  reg  [95:0]  assembly_address;
  reg  [47:0]  assembly_bytes;

  reg  [1:0]   verdict_pending;
  reg  [7:0]   verdict_tag_out;
  reg  [1:0]   verdict_rows_out;
  reg  [95:0]  verdict_address_out;
  reg  [47:0]  verdict_bytes_out;

  reg  [1:0]   accepted_event;
  reg          noflow_event;

  wire [63:0]  ram_read_data0;
  wire [63:0]  ram_read_data1;
  wire [63:0]  ram_read_data2;
  wire [63:0]  ram_read_data3;

  // unit reset stage and clock gate
  always @(posedge clock) begin
    reset <= reset_root;
  end

  assign clock_enable = reset
                      | ~cleared
                      | look_valid
                      | cmd_valid
                      | command_pending
                      | command_active
                      | (|slot_stage)
                      | (|header_stage)
                      | assembly_full
                      | (|verdict_pending);

  vrx_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // context clearing after reset, one flow a cycle
  always @(posedge gated_clock) begin
    if (reset) begin
      clear_flow <= 7'd0;
      cleared <= 1'b0;
    end else if (~cleared) begin
      clear_flow <= clear_flow + 7'd1;
      cleared <= (clear_flow == 7'd127);
    end
  end

  assign init_done = cleared;

  // slot start, commands first, one start in 4 cycles at most
  wire slot_busy = |slot_stage;
  wire start_command = command_pending & ~slot_busy;
  wire start_header = look_valid & look_ready;
  wire start = start_command | start_header;

  assign look_ready = cleared & ~slot_busy & ~command_pending & (outstanding != 2'd2);

  // command capture
  always @(posedge gated_clock) begin
    if (reset) begin
      command_pending <= 1'b0;
    end else if (cmd_valid & cleared & ~command_pending & ~command_active) begin
      command_pending <= 1'b1;
    end else if (start_command) begin
      command_pending <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (cmd_valid & ~command_pending & ~command_active) begin
      command_geometry <= (cmd_op == 2'd1);
      command_flow <= cmd_flow;
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      command_active <= 1'b0;
    end else if (start_command) begin
      command_active <= 1'b1;
    end else if (command_answer) begin
      command_active <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      slot_stage <= 3'd0;
      header_stage <= 5'd0;
      geometry_stage <= 3'd0;
      read_stage <= 1'b0;
      command_answer <= 1'b0;
    end else begin
      slot_stage <= {slot_stage[2:1], start};
      header_stage <= {header_stage[4:1], start_header};
      geometry_stage <= {geometry_stage[2:1], start_command & command_geometry};
      read_stage <= start_command & ~command_geometry;
      command_answer <= read_stage | geometry_stage[2];
    end
  end

  // headers between slot start and verdict hand-over
  // two at most, since the assembly and output registers hold two verdicts and
  // the rows of a started header cannot wait
  wire verdict_taken = |(verdict_pending & verdict_ready);

  always @(posedge gated_clock) begin
    if (reset) begin
      outstanding <= 2'd0;
    end else if (start_header & ~verdict_taken) begin
      outstanding <= outstanding + 2'd1;
    end else if (verdict_taken & ~start_header) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // cycle 0, read address
  wire       look_accept = (look_verdict == 2'd0) & look_hit;
  wire [6:0] read_flow = start_command ? command_flow : look_flow;
  wire       read_enable = start_header | (start_command & ~command_geometry);

  reg  [14:0] look_last_row;
  reg  [14:0] look_last_offset;
  reg  [13:0] look_last_length;

  always @(*) begin
    case (look_rows)
      2'd2: begin
        look_last_row = look_row_number[29:15];
        look_last_offset = look_row_offset[29:15];
        look_last_length = look_row_length[29:16];
      end
      2'd3: begin
        look_last_row = look_row_number[44:30];
        look_last_offset = look_row_offset[44:30];
        look_last_length = look_row_length[45:32];
      end
      default: begin
        look_last_row = look_row_number[14:0];
        look_last_offset = look_row_offset[14:0];
        look_last_length = look_row_length[13:0];
      end
    endcase
  end

  // the slot register loads in every free cycle, so that its wide load has no
  // input logic in front of it, and holds from a start to the write in cycle 3
  always @(posedge gated_clock) begin
    if (~slot_busy) begin
      slot_flow <= start_command ? command_flow : look_flow;
      slot_port <= look_port;
      slot_tag <= look_tag;
      slot_accept <= look_accept;
      slot_ext_seq <= look_ext_seq;
      slot_marker <= look_marker;
      slot_rows <= look_rows;
      slot_row_length <= look_row_length;
      slot_row_number <= look_row_number;
      slot_row_offset <= look_row_offset;
      slot_last_row <= look_last_row;
      slot_last_offset <= look_last_offset;
      slot_last_length <= look_last_length;
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      accepted_event <= 2'd0;
      noflow_event <= 1'b0;
    end else begin
      accepted_event <= {start_header & look_accept & look_port, start_header & look_accept & ~look_port};
      noflow_event <= start_header & (look_verdict == 2'd0) & ~look_hit;
    end
  end

  assign ev_accepted = accepted_event;
  assign ev_noflow = noflow_event;

  // cycle 1, header terms
  // an accepted row length is a multiple of 5, so length / 5 is the length times
  // the inverse of 5 modulo 2^16 (-0x3333), of which 14 bits are needed here
  always @(posedge gated_clock) begin
    seq_next <= slot_ext_seq + 32'd1;
    first_row_before <= slot_row_number[14:0] - 15'd1;
    first_offset_zero <= (slot_row_offset[14:0] == 15'd0);
    first_at_origin <= (slot_row_number[14:0] == 15'd0) & (slot_row_offset[14:0] == 15'd0);
    last_length_product <= slot_last_length * 14'h3333;
  end

  // cycle 1, read data
  always @(posedge gated_clock) begin
    word0 <= ram_read_data0;
    word1 <= ram_read_data1;
    word2 <= ram_read_data2;
    word3 <= ram_read_data3;
  end

  // cycle 2, compares and increments
  wire        sequence_valid = word2[32];
  wire        current_buffer = word2[33];
  wire [14:0] expected_row = word2[48:34];
  wire [14:0] expected_offset = word2[63:49];

  wire position_next = (slot_row_number[14:0] == expected_row) & (slot_row_offset[14:0] == expected_offset);
  wire position_line = first_offset_zero & (first_row_before == expected_row);
  wire position_match = position_next | position_line | first_at_origin;

  always @(posedge gated_clock) begin
    sequence_gap <= sequence_valid & (word2[31:0] != slot_ext_seq);
    position_error <= sequence_valid & ~position_match;
    frames_next <= word3[31:0] + 32'd1;
    gaps_next <= word3[47:32] + 16'd1;
    errors_next <= word3[63:48] + 16'd1;
    end_offset <= slot_last_offset - {last_length_product, 1'b0};
  end

  // cycle 3, write
  // the write lands one edge before the next start can capture its read address,
  // so a header of the same flow in the next slot reads the new state without a bypass
  wire [63:0] new_state = {slot_marker ? 15'd0 : end_offset,
                           slot_marker ? 15'd0 : slot_last_row,
                           current_buffer ^ slot_marker,
                           1'b1,
                           seq_next};

  wire [63:0] new_counters = {position_error ? errors_next : word3[63:48],
                              sequence_gap ? gaps_next : word3[47:32],
                              frames_next};

  wire header_write = header_stage[3] & slot_accept;
  wire geometry_write = geometry_stage[3];
  wire geometry_enable = geometry_write | ~cleared;
  wire state_enable = header_write | geometry_write | ~cleared;
  wire [6:0] write_flow = cleared ? slot_flow : clear_flow;

  vrx_ram_2c_128x64 u_word0 (
    .write_clock   (gated_clock),
    .write_enable  (geometry_enable),
    .write_address (write_flow),
    .write_data    (cmd_geom0 & {64{geometry_write}}),
    .write_mask    ({64{1'b1}}),
    .read_clock    (gated_clock),
    .read_enable   (read_enable),
    .read_address  (read_flow),
    .read_data     (ram_read_data0)
  );

  vrx_ram_2c_128x64 u_word1 (
    .write_clock   (gated_clock),
    .write_enable  (geometry_enable),
    .write_address (write_flow),
    .write_data    (cmd_geom1 & {64{geometry_write}}),
    .write_mask    ({64{1'b1}}),
    .read_clock    (gated_clock),
    .read_enable   (read_enable),
    .read_address  (read_flow),
    .read_data     (ram_read_data1)
  );

  vrx_ram_2c_128x64 u_word2 (
    .write_clock   (gated_clock),
    .write_enable  (state_enable),
    .write_address (write_flow),
    .write_data    (new_state & {64{header_write}}),
    .write_mask    ({64{1'b1}}),
    .read_clock    (gated_clock),
    .read_enable   (read_enable),
    .read_address  (read_flow),
    .read_data     (ram_read_data2)
  );

  vrx_ram_2c_128x64 u_word3 (
    .write_clock   (gated_clock),
    .write_enable  (state_enable),
    .write_address (write_flow),
    .write_data    (new_counters & {64{header_write}}),
    .write_mask    ({64{1'b1}}),
    .read_clock    (gated_clock),
    .read_enable   (read_enable),
    .read_address  (read_flow),
    .read_data     (ram_read_data3)
  );

  // context read command
  assign cmd_ready = command_answer;
  assign cmd_done = command_answer;
  assign cmd_read_data = {word3, word2, word1, word0};

  // rows, selected in cycles 1 to 3 and assembled in cycles 3 to 5
  reg  [14:0] row_number;
  reg  [14:0] row_offset;
  reg  [15:0] row_length;
  reg         row_drop;

  always @(posedge gated_clock) begin
    if (header_stage[2]) begin
      row_number <= slot_row_number[29:15];
      row_offset <= slot_row_offset[29:15];
      row_length <= slot_row_length[31:16];
      row_drop <= ~slot_accept | ~slot_rows[1];
    end else if (header_stage[3]) begin
      row_number <= slot_row_number[44:30];
      row_offset <= slot_row_offset[44:30];
      row_length <= slot_row_length[47:32];
      row_drop <= ~slot_accept | (slot_rows != 2'd3);
    end else begin
      row_number <= slot_row_number[14:0];
      row_offset <= slot_row_offset[14:0];
      row_length <= slot_row_length[15:0];
      row_drop <= ~slot_accept;
    end
  end

  wire [31:0] row_address;
  wire [15:0] row_write_bytes;

  vrx_context_row u_row (
    .clock       (gated_clock),
    .drop        (row_drop),
    .frame_base  (current_buffer ? word0[63:32] : word0[31:0]),
    .tile_offset (word1[23:0]),
    .line_stride (word1[39:24]),
    .tile_width  (word1[51:40]),
    .tile_height (word1[63:52]),
    .row_number  (row_number),
    .row_offset  (row_offset),
    .row_length  (row_length),
    .address     (row_address),
    .write_bytes (row_write_bytes)
  );

  // verdict assembly
  // the output register is loaded only when empty, which keeps the writers' ready
  // signals away from its wide load and costs no rate, since a verdict is taken
  // before the next one is assembled when the writers are ready
  wire verdict_move = assembly_full & ~|verdict_pending;

  always @(posedge gated_clock) begin
    if (reset) begin
      assembly_full <= 1'b0;
    end else if (header_stage[5]) begin
      assembly_full <= 1'b1;
    end else if (verdict_move) begin
      assembly_full <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (header_stage[3]) begin
      assembly_port <= slot_port;
      assembly_tag <= slot_tag;
      assembly_rows <= slot_rows;
      assembly_address[31:0] <= row_address;
      assembly_bytes[15:0] <= row_write_bytes;
    end
    if (header_stage[4]) begin
      assembly_address[63:32] <= row_address;
      assembly_bytes[31:16] <= row_write_bytes;
    end
    if (header_stage[5]) begin
      assembly_address[95:64] <= row_address;
      assembly_bytes[47:32] <= row_write_bytes;
    end
  end

  // verdict output, one-hot by port
  always @(posedge gated_clock) begin
    if (reset) begin
      verdict_pending <= 2'd0;
    end else if (verdict_move) begin
      verdict_pending <= {assembly_port, ~assembly_port};
    end else if (verdict_taken) begin
      verdict_pending <= 2'd0;
    end
  end

  always @(posedge gated_clock) begin
    if (verdict_move) begin
      verdict_tag_out <= assembly_tag;
      verdict_rows_out <= assembly_rows;
      verdict_address_out <= assembly_address;
      verdict_bytes_out <= assembly_bytes;
    end
  end

  assign verdict_valid = verdict_pending;
  assign verdict_tag = verdict_tag_out;
  assign verdict_rows = verdict_rows_out;
  assign verdict_write_bytes = verdict_bytes_out;
  assign verdict_address = verdict_address_out;

endmodule
