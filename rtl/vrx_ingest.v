module vrx_ingest #(
  /* verilator lint_off UNUSEDPARAM */
  parameter PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input          mac_clock,
  input          mac_reset_root,
  input  [511:0] rx_tdata,
  input  [63:0]  rx_tkeep,
  input          rx_tlast,
  input          rx_tuser,
  input          rx_tvalid,
  output         rx_tready,
  input          clock,
  input          reset_root,
  input          port_enable,
  output         beat_valid,
  input          beat_ready,
  output [511:0] beat_data,
  output [6:0]   beat_count,
  output         beat_last,
  output         beat_error,
  output         idle,
  input          core_reset_root_async,
  input          test_mode
);

  // the beats taken before tready falls still fit: at most 62 words are used
  localparam [6:0] ALMOST_FULL = 7'd60;

  function [6:0] from_gray(input [6:0] value);
    integer index;
    begin
      from_gray[6] = value[6];
      for (index = 5; index >= 0; index = index - 1) begin
        from_gray[index] = from_gray[index + 1] ^ value[index];
      end
    end
  endfunction

  // bit j of the byte count collects the keep edges at positions k with bit j of k + 1 set
  function [63:0] count_mask(input integer bit_index);
    integer position;
    begin
      for (position = 0; position < 64; position = position + 1) begin
        count_mask[position] = ((position + 1) & (1 << bit_index)) != 0;
      end
    end
  endfunction

  reg          mac_reset;
  reg          reset;
  wire         mac_hold;
  wire         mac_clear;
  wire         core_hold;
  wire         core_clear;
  wire         core_stopped;
  reg  [6:0]   read_pointer;
  reg  [6:0]   read_gray;

  always @(posedge mac_clock) begin
    mac_reset <= mac_reset_root;
  end

  always @(posedge clock) begin
    reset <= reset_root;
  end

  vrx_xing_reset u_xing_reset (
    .a_clock         (mac_clock),
    .a_reset         (mac_reset),
    .a_partner_reset (core_reset_root_async),
    .a_stopped       (1'b1),
    .b_clock         (clock),
    .b_reset         (reset),
    .b_partner_reset (mac_reset_root),
    .b_stopped       (core_stopped),
    .a_hold          (mac_hold),
    .a_clear         (mac_clear),
    .b_hold          (core_hold),
    .b_clear         (core_clear)
  );

  // mac side
  wire         enable_sync;
  wire [6:0]   read_gray_sync;
  wire [63:0]  keep_edge;
  wire [6:0]   keep_count;
  reg          ready;
  reg          input_valid;
  reg  [511:0] input_data;
  reg  [6:0]   input_count;
  reg          input_last;
  reg          input_error;
  reg          frame_open;
  reg          discard;
  reg          almost_full;
  reg  [6:0]   write_pointer;
  reg  [6:0]   write_gray;

  vrx_sync u_enable_sync (
    .clock    (mac_clock),
    .reset    (mac_reset),
    .data_in  (port_enable),
    .data_out (enable_sync)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_read_gray
      vrx_sync u_sync (
        .clock    (mac_clock),
        .reset    (mac_reset),
        .data_in  (read_gray[bit_index]),
        .data_out (read_gray_sync[bit_index])
      );
    end
  endgenerate

  // keep to byte count
  assign keep_edge = rx_tkeep & ~{1'b0, rx_tkeep[63:1]};

  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_keep_count
      assign keep_count[bit_index] = |(keep_edge & count_mask(bit_index));
    end
  endgenerate

  wire       accept = rx_tvalid & ready;
  wire       push = input_valid & ~mac_hold;
  wire       frame_boundary = accept ? rx_tlast : ~frame_open;
  wire [6:0] read_pointer_sync = from_gray(read_gray_sync);
  wire [6:0] write_pointer_next = write_pointer + 7'd1;
  wire [6:0] write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
  wire [6:0] used = write_pointer - read_pointer_sync + {6'd0, input_valid};

  // input register, written to the ram in the next cycle
  always @(posedge mac_clock) begin
    input_data <= rx_tdata;
    input_count <= keep_count;
    input_last <= rx_tlast;
    input_error <= rx_tuser & rx_tlast;
  end

  always @(posedge mac_clock) begin
    if (mac_reset) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      frame_open <= 1'b0;
      discard <= 1'b0;
      almost_full <= 1'b1;
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else begin
      input_valid <= accept & ~discard & ~mac_clear;
      almost_full <= used >= ALMOST_FULL;
      ready <= ~mac_hold & ~almost_full & (enable_sync | ~frame_boundary);

      if (accept) begin
        frame_open <= ~rx_tlast;
      end

      // the rest of a frame cut by the crossing reset is taken and dropped
      if (mac_clear) begin
        discard <= frame_open;
      end else if (accept & rx_tlast) begin
        discard <= 1'b0;
      end

      if (mac_clear) begin
        write_pointer <= 7'd0;
        write_gray <= 7'd0;
      end else if (push) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_gray_next;
      end
    end
  end

  assign rx_tready = ready;

  // fifo
  wire [575:0] write_word = {55'd0, input_error, input_last, input_count, input_data};
  // the top 55 bits of the last ram are spare
  /* verilator lint_off UNUSEDSIGNAL */
  wire [575:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         read;

  generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_ram
      vrx_ram_2c_64x64 u_ram (
        .write_clock   (mac_clock),
        .write_enable  (push),
        .write_address (write_pointer[5:0]),
        .write_data    (write_word[64*bit_index +: 64]),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clock),
        .read_enable   (read),
        .read_address  (read_pointer[5:0]),
        .read_data     (read_word[64*bit_index +: 64])
      );
    end
  endgenerate

  // core side
  wire [6:0] write_gray_sync;
  reg        empty;
  reg        ram_valid;
  reg        out_valid;
  reg        frame_active;
  reg        idle_flag;

  generate
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_write_gray
      vrx_sync u_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (write_gray[bit_index]),
        .data_out (write_gray_sync[bit_index])
      );
    end
  endgenerate

  wire       take = out_valid & beat_ready;
  wire       out_load = ram_valid & (~out_valid | beat_ready);
  wire [6:0] read_pointer_next = read_pointer + 7'd1;

  // the gray pointer one read ahead is kept in a register of its own, so the
  // empty compares take registers only and the read decision just selects one
  reg  [6:0] read_gray_ahead;
  wire [6:0] read_pointer_ahead = read_pointer + 7'd2;
  wire [6:0] read_gray_ahead_next = read_pointer_ahead ^ (read_pointer_ahead >> 1);
  wire [6:0] read_gray_after = core_clear ? 7'd0 : read ? read_gray_ahead : read_gray;
  wire [6:0] read_gray_ahead_after = core_clear ? 7'd1 : read ? read_gray_ahead_next : read_gray_ahead;
  wire       empty_after_clear = write_gray_sync == 7'd0;
  wire       empty_after_read = write_gray_sync == read_gray_ahead;
  wire       empty_after_wait = write_gray_sync == read_gray;

  // a core side cut by a mac reset ends its frame with an empty last beat
  wire       cut_load = core_clear & frame_active;

  assign read = ~empty & ~core_hold & (~ram_valid | out_load);
  assign core_stopped = ~ram_valid & ~out_valid;

  always @(posedge clock) begin
    if (reset) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      read_gray_ahead <= 7'd1;
      empty <= 1'b1;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
      frame_active <= 1'b0;
      idle_flag <= 1'b0;
    end else begin
      if (core_clear) begin
        read_pointer <= 7'd0;
      end else if (read) begin
        read_pointer <= read_pointer_next;
      end
      read_gray <= read_gray_after;
      read_gray_ahead <= read_gray_ahead_after;

      empty <= core_clear ? empty_after_clear : read ? empty_after_read : empty_after_wait;

      if (read) begin
        ram_valid <= 1'b1;
      end else if (out_load) begin
        ram_valid <= 1'b0;
      end

      if (out_load | cut_load) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end

      if (take) begin
        frame_active <= ~beat_last;
      end

      idle_flag <= empty & ~ram_valid & ~out_valid & ~frame_active;
    end
  end

  // output register
  wire         gated_clock;
  reg  [511:0] out_data;
  reg  [6:0]   out_count;
  reg          out_last;
  reg          out_error;

  vrx_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (out_load | cut_load | reset),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) begin
    out_data <= read_word[511:0];
  end

  always @(posedge gated_clock) begin
    if (reset) begin
      out_count <= 7'd0;
      out_last <= 1'b0;
      out_error <= 1'b0;
    end else if (cut_load) begin
      out_count <= 7'd0;
      out_last <= 1'b1;
      out_error <= 1'b0;
    end else begin
      out_count <= read_word[518:512];
      out_last <= read_word[519];
      out_error <= read_word[520];
    end
  end

  assign beat_valid = out_valid;
  assign beat_data = out_data;
  assign beat_count = out_count;
  assign beat_last = out_last;
  assign beat_error = out_error;
  assign idle = idle_flag;

endmodule
