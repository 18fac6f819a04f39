module vrx_flow_lookup (
  input          clock,
  input          reset_root,
  input          test_mode,

  input          hdr0_valid,
  output         hdr0_ready,
  input  [7:0]   hdr0_tag,
  input  [1:0]   hdr0_verdict,
  input  [31:0]  hdr0_group,
  input  [15:0]  hdr0_udp_port,
  input  [31:0]  hdr0_ext_seq,
  input          hdr0_marker,
  input  [1:0]   hdr0_rows,
  input  [47:0]  hdr0_row_length,
  input  [44:0]  hdr0_row_number,
  input  [44:0]  hdr0_row_offset,

  input          hdr1_valid,
  output         hdr1_ready,
  input  [7:0]   hdr1_tag,
  input  [1:0]   hdr1_verdict,
  input  [31:0]  hdr1_group,
  input  [15:0]  hdr1_udp_port,
  input  [31:0]  hdr1_ext_seq,
  input          hdr1_marker,
  input  [1:0]   hdr1_rows,
  input  [47:0]  hdr1_row_length,
  input  [44:0]  hdr1_row_number,
  input  [44:0]  hdr1_row_offset,

  output         look_valid,
  input          look_ready,
  output         look_port,
  output         look_hit,
  output [6:0]   look_flow,
  output [7:0]   look_tag,
  output [1:0]   look_verdict,
  output [31:0]  look_ext_seq,
  output         look_marker,
  output [1:0]   look_rows,
  output [47:0]  look_row_length,
  output [44:0]  look_row_number,
  output [44:0]  look_row_offset,

  input          table_req_valid,
  output         table_req_ready,
  input          table_req_write,
  input  [7:0]   table_req_bucket,
  input  [63:0]  table_req_data,
  output         table_resp_valid,
  output [63:0]  table_resp_data,

  output         init_done
);

  localparam RECORD_BITS = 183;

  reg                    reset;
  wire                   gated_clock;
  wire                   clock_enable;

  reg  [1:0]             phase;
  reg  [7:0]             clear_bucket;
  reg                    cleared;
  reg                    last_port;
  reg                    grant;

  reg                    issue_valid;
  reg                    issue_round;
  reg                    issue_port;
  reg  [RECORD_BITS-1:0] issue_record;
  reg  [47:0]            issue_key;
  reg  [7:0]             issue_hash0;
  reg  [7:0]             issue_hash1;
  reg  [7:0]             issue_hash2;

  reg  [47:0]            compare_key;
  reg  [63:0]            bucket_data;

  reg                    result_load;
  reg                    result_valid;
  reg                    result_done;
  reg                    result_port;
  reg  [RECORD_BITS-1:0] result_record;
  reg                    result_hit;
  reg  [6:0]             result_flow;

  reg                    table_valid;
  reg                    table_write;
  reg  [7:0]             table_bucket;
  reg  [63:0]            table_data;
  reg                    table_issued;
  reg                    table_answer;

  wire [63:0]            ram_read_data;

  // unit reset stage and clock gate
  always @(posedge clock) begin
    reset <= reset_root;
  end

  assign clock_enable = reset
                      | ~cleared
                      | hdr0_valid
                      | hdr1_valid
                      | issue_valid
                      | result_valid
                      | table_valid
                      | table_req_valid
                      | table_issued
                      | table_answer;

  vrx_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // slot phase
  always @(posedge gated_clock) begin
    if (reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  wire table_slot = (phase == 2'd3);

  // bucket clearing after reset
  wire clear_write = table_slot & ~cleared;

  always @(posedge gated_clock) begin
    if (reset) begin
      clear_bucket <= 8'd0;
      cleared <= 1'b0;
    end else if (clear_write) begin
      clear_bucket <= clear_bucket + 8'd1;
      cleared <= (clear_bucket == 8'd255);
    end
  end

  assign init_done = cleared;

  // hashes of both ports
  wire [7:0] port0_hash0;
  wire [7:0] port0_hash1;
  wire [7:0] port0_hash2;
  wire [7:0] port1_hash0;
  wire [7:0] port1_hash1;
  wire [7:0] port1_hash2;

  vrx_lookup_hash u_hash0 (
    .group    (hdr0_group),
    .udp_port (hdr0_udp_port),
    .hash0    (port0_hash0),
    .hash1    (port0_hash1),
    .hash2    (port0_hash2)
  );

  vrx_lookup_hash u_hash1 (
    .group    (hdr1_group),
    .udp_port (hdr1_udp_port),
    .hash0    (port1_hash0),
    .hash1    (port1_hash1),
    .hash2    (port1_hash2)
  );

  // round-robin merge
  // the grant is registered one cycle ahead, so that the wide load of the issue
  // stage has no input logic in front of it
  wire accept_header = ~issue_valid & cleared;

  assign hdr0_ready = accept_header & ~grant;
  assign hdr1_ready = accept_header & grant;

  wire take = grant ? hdr1_valid & hdr1_ready : hdr0_valid & hdr0_ready;

  wire [RECORD_BITS-1:0] record0 = {hdr0_tag, hdr0_verdict, hdr0_ext_seq, hdr0_marker, hdr0_rows,
                                    hdr0_row_length, hdr0_row_number, hdr0_row_offset};
  wire [RECORD_BITS-1:0] record1 = {hdr1_tag, hdr1_verdict, hdr1_ext_seq, hdr1_marker, hdr1_rows,
                                    hdr1_row_length, hdr1_row_number, hdr1_row_offset};

  always @(posedge gated_clock) begin
    if (reset) begin
      last_port <= 1'b1;
      grant <= 1'b0;
    end else begin
      if (take) begin
        last_port <= grant;
      end
      grant <= (hdr0_valid & hdr1_valid) ? ~last_port : hdr1_valid;
    end
  end

  // issue stage
  always @(posedge gated_clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (take) begin
      issue_valid <= 1'b1;
    end else if (result_load) begin
      issue_valid <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (~issue_valid) begin
      issue_port <= grant;
      issue_record <= grant ? record1 : record0;
      issue_key <= grant ? {hdr1_udp_port, hdr1_group} : {hdr0_udp_port, hdr0_group};
      issue_hash0 <= grant ? port1_hash0 : port0_hash0;
      issue_hash1 <= grant ? port1_hash1 : port0_hash1;
      issue_hash2 <= grant ? port1_hash2 : port0_hash2;
    end
  end

  // a header present at phase 0 reads its buckets in phases 0 to 2, and reads
  // them again in the next slot when the result stage is still full at phase 1
  always @(posedge gated_clock) begin
    if (reset) begin
      issue_round <= 1'b0;
    end else if (phase == 2'd0) begin
      issue_round <= issue_valid;
    end else if (phase == 2'd2) begin
      issue_round <= 1'b0;
    end
  end

  // table access request, taken once the buckets are cleared
  wire table_access = table_slot & table_valid;

  assign table_req_ready = ~table_valid & cleared;

  always @(posedge gated_clock) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else if (table_req_valid & table_req_ready) begin
      table_valid <= 1'b1;
    end else if (table_access) begin
      table_valid <= 1'b0;
    end
  end

  always @(posedge gated_clock) begin
    if (~table_valid) begin
      table_write <= table_req_write;
      table_bucket <= table_req_bucket;
      table_data <= table_req_data;
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      table_issued <= 1'b0;
      table_answer <= 1'b0;
    end else begin
      table_issued <= table_access;
      table_answer <= table_issued;
    end
  end

  assign table_resp_valid = table_answer;
  assign table_resp_data = bucket_data;

  // flow table
  wire probe = ((phase == 2'd0) & issue_valid) | (((phase == 2'd1) | (phase == 2'd2)) & issue_round);
  wire ram_enable = probe | clear_write | table_access;
  wire ram_write = clear_write | (table_access & table_write);

  reg [7:0] ram_address;

  always @(*) begin
    case (phase)
      2'd0: ram_address = issue_hash0;
      2'd1: ram_address = issue_hash1;
      2'd2: ram_address = issue_hash2;
      default: ram_address = cleared ? table_bucket : clear_bucket;
    endcase
  end

  vrx_ram_256x64 u_table (
    .clock      (gated_clock),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (table_data & {64{cleared}}),
    .read_data  (ram_read_data)
  );

  // read data holds between reads, so it is registered every cycle
  always @(posedge gated_clock) begin
    bucket_data <= ram_read_data;
  end

  // buckets of hash 0, 1 and 2 are compared in phases 2, 3 and 0
  always @(posedge gated_clock) begin
    if (phase == 2'd1) begin
      compare_key <= issue_key;
    end
  end

  wire bucket_match = bucket_data[63] & (bucket_data[47:0] == compare_key);

  // result stage and output register
  // the move at phase 2 is decided at phase 1, so that the wide load has no
  // input logic in front of it
  always @(posedge gated_clock) begin
    if (reset) begin
      result_load <= 1'b0;
    end else begin
      result_load <= (phase == 2'd1) & issue_round & (~result_valid | (result_done & look_ready));
    end
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_done <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
      result_done <= 1'b0;
    end else if (result_done & look_ready) begin
      result_valid <= 1'b0;
      result_done <= 1'b0;
    end else if (result_valid & (phase == 2'd0)) begin
      result_done <= 1'b1;
    end
  end

  always @(posedge gated_clock) begin
    if (result_load) begin
      result_port <= issue_port;
      result_record <= issue_record;
      result_hit <= bucket_match;
      result_flow <= bucket_data[54:48];
    end else if (result_valid & ~result_done & ~result_hit & bucket_match) begin
      result_hit <= 1'b1;
      result_flow <= bucket_data[54:48];
    end
  end

  assign look_valid = result_done;
  assign look_port = result_port;
  assign look_hit = result_hit;
  assign look_flow = result_flow;
  assign {look_tag, look_verdict, look_ext_seq, look_marker, look_rows,
          look_row_length, look_row_number, look_row_offset} = result_record;

endmodule
