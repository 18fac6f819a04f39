module vrx_tile_writer (
  input          clock,
  input          reset_root,
  input          test_mode,
  input          core_reset_root_async,

  input          job0_valid,
  output         job0_ready,
  input          job0_drop,
  input  [7:0]   job0_first_page,
  input  [15:0]  job0_length,
  input  [31:0]  job0_address,
  input  [15:0]  job0_write_bytes,

  input          job1_valid,
  output         job1_ready,
  input          job1_drop,
  input  [7:0]   job1_first_page,
  input  [15:0]  job1_length,
  input  [31:0]  job1_address,
  input  [15:0]  job1_write_bytes,

  output         next_read_valid,
  input          next_read_ready,
  output [7:0]   next_read_page,
  input          next_read_data_valid,
  // the entry's byte count is not needed, since the job length gives it
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  next_read_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output         read_valid,
  input          read_ready,
  output [2:0]   read_bank,
  output [7:0]   read_row,
  input          read_data_valid,
  input  [255:0] read_data,

  output         free_valid,
  input          free_ready,
  output [7:0]   free_page,

  output         ev_row_written,
  output [3:0]   ev_axi_errors,
  output reg     idle,

  input          fab_clock,
  input          fab_reset_root,
  output [31:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [2:0]   axi_awsize,
  output [1:0]   axi_awburst,
  output         axi_awvalid,
  input          axi_awready,
  output [255:0] axi_wdata,
  output [31:0]  axi_wstrb,
  output         axi_wlast,
  output         axi_wvalid,
  input          axi_wready,
  input  [1:0]   axi_bresp,
  input          axi_bvalid,
  output         axi_bready
);

  // unit resets
  reg reset;
  reg fab_reset;

  always @(posedge clock) begin
    reset <= reset_root;
  end

  always @(posedge fab_clock) begin
    fab_reset <= fab_reset_root;
  end

  // crossing reset
  wire core_hold;
  wire core_clear;
  wire fab_hold;
  wire fab_clear;
  wire master_stopped;

  vrx_xing_reset u_xing_reset (
    .a_clock         (clock),
    .a_reset         (reset),
    .a_partner_reset (fab_reset_root),
    .a_stopped       (1'b1),
    .b_clock         (fab_clock),
    .b_reset         (fab_reset),
    .b_partner_reset (core_reset_root_async),
    .b_stopped       (master_stopped),
    .a_hold          (core_hold),
    .a_clear         (core_clear),
    .b_hold          (fab_hold),
    .b_clear         (fab_clear)
  );

  // pipeline clock
  wire pipe_clock;
  wire walker_busy;
  wire repack_busy;
  wire align_busy;
  wire bursts_busy;

  wire pipe_enable = reset | job0_valid | job1_valid | read_data_valid | next_read_data_valid
                   | walker_busy | repack_busy | align_busy | bursts_busy;

  vrx_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gated_clock (pipe_clock)
  );

  // page walk
  wire        space_ok;
  wire        reserve_one;
  wire        reserve_two;
  wire        word_first;
  wire        word_last;
  wire        word_flush;
  wire [4:0]  word_shift;
  wire        row_valid;
  wire [31:0] row_address;
  wire [15:0] row_bytes;
  wire        row_pop;

  vrx_tile_walker u_walker (
    .clock                (pipe_clock),
    .reset                (reset),
    .job0_valid           (job0_valid),
    .job0_ready           (job0_ready),
    .job0_drop            (job0_drop),
    .job0_first_page      (job0_first_page),
    .job0_length          (job0_length),
    .job0_address         (job0_address),
    .job0_write_bytes     (job0_write_bytes),
    .job1_valid           (job1_valid),
    .job1_ready           (job1_ready),
    .job1_drop            (job1_drop),
    .job1_first_page      (job1_first_page),
    .job1_length          (job1_length),
    .job1_address         (job1_address),
    .job1_write_bytes     (job1_write_bytes),
    .next_read_valid      (next_read_valid),
    .next_read_ready      (next_read_ready),
    .next_read_page       (next_read_page),
    .next_read_data_valid (next_read_data_valid),
    .next_read_next_page  (next_read_entry[15:8]),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_bank            (read_bank),
    .read_row             (read_row),
    .read_data_valid      (read_data_valid),
    .free_valid           (free_valid),
    .free_ready           (free_ready),
    .free_page            (free_page),
    .space_ok             (space_ok),
    .reserve_one          (reserve_one),
    .reserve_two          (reserve_two),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_flush           (word_flush),
    .word_shift           (word_shift),
    .row_valid            (row_valid),
    .row_address          (row_address),
    .row_bytes            (row_bytes),
    .row_pop              (row_pop),
    .busy                 (walker_busy)
  );

  // pixel repack
  wire         packed_valid;
  wire [255:0] packed_data;
  wire         packed_first;
  wire         packed_last;
  wire         packed_flush;
  wire [4:0]   packed_shift;

  vrx_tile_repack u_repack (
    .clock     (pipe_clock),
    .reset     (reset),
    .in_valid  (read_data_valid),
    .in_data   (read_data),
    .in_first  (word_first),
    .in_last   (word_last),
    .in_flush  (word_flush),
    .in_shift  (word_shift),
    .out_valid (packed_valid),
    .out_data  (packed_data),
    .out_first (packed_first),
    .out_last  (packed_last),
    .out_flush (packed_flush),
    .out_shift (packed_shift),
    .busy      (repack_busy)
  );

  // realignment to the destination
  wire         middle_valid;
  wire         middle_start;
  wire         middle_last;
  wire         middle_flush;
  wire [4:0]   middle_shift;
  wire         beat_valid;
  wire         beat_word;
  wire         beat_aw;
  wire [26:0]  beat_address;
  wire [3:0]   beat_length;
  wire [4:0]   beat_low;
  wire [4:0]   beat_high;
  wire [4:0]   beat_shift;
  wire         beat_row_first;
  wire         beat_row_last;
  wire [255:0] beat_data;

  vrx_tile_align u_align (
    .clock        (pipe_clock),
    .reset        (reset),
    .in_valid     (packed_valid),
    .in_data      (packed_data),
    .in_first     (packed_first),
    .in_last      (packed_last),
    .in_flush     (packed_flush),
    .in_shift     (packed_shift),
    .middle_valid (middle_valid),
    .middle_start (middle_start),
    .middle_last  (middle_last),
    .middle_flush (middle_flush),
    .middle_shift (middle_shift),
    .beat_word    (beat_word),
    .beat_shift   (beat_shift),
    .beat_data    (beat_data),
    .busy         (align_busy)
  );

  // burst split
  vrx_tile_bursts u_bursts (
    .clock          (pipe_clock),
    .reset          (reset),
    .word_valid     (middle_valid),
    .word_start     (middle_start),
    .word_last      (middle_last),
    .word_flush     (middle_flush),
    .word_shift     (middle_shift),
    .row_valid      (row_valid),
    .row_address    (row_address),
    .row_bytes      (row_bytes),
    .row_pop        (row_pop),
    .beat_valid     (beat_valid),
    .beat_word      (beat_word),
    .beat_aw        (beat_aw),
    .beat_address   (beat_address),
    .beat_length    (beat_length),
    .beat_low       (beat_low),
    .beat_high      (beat_high),
    .beat_shift     (beat_shift),
    .beat_row_first (beat_row_first),
    .beat_row_last  (beat_row_last),
    .busy           (bursts_busy)
  );

  // tile fifo
  wire [31:0] beat_strobe = (32'hFFFF_FFFF << beat_low) & (32'hFFFF_FFFF >> (5'd31 - beat_high));
  wire        fifo_drained;
  wire        fab_empty;
  wire        fab_pop;
  wire [319:0] fab_entry;

  vrx_tile_fifo u_fifo (
    .clock          (clock),
    .reset          (reset),
    .hold           (core_hold),
    .clear          (core_clear),
    .reserve_one    (reserve_one),
    .reserve_two    (reserve_two),
    .space_ok       (space_ok),
    .beat_valid     (beat_valid),
    .beat_row_first (beat_row_first),
    .beat_row_last  (beat_row_last),
    .beat_entry     ({beat_length, beat_address, beat_aw, beat_strobe, beat_data}),
    .row_written    (ev_row_written),
    .drained        (fifo_drained),
    .fab_clock      (fab_clock),
    .fab_reset      (fab_reset),
    .fab_clear      (fab_clear),
    .pop            (fab_pop),
    .fab_empty      (fab_empty),
    .pop_entry      (fab_entry)
  );

  // AXI master
  wire [3:0] error_gray;

  vrx_tile_master u_master (
    .clock       (fab_clock),
    .reset       (fab_reset),
    .hold        (fab_hold),
    .clear       (fab_clear),
    .stopped     (master_stopped),
    .fifo_empty  (fab_empty),
    .fifo_pop    (fab_pop),
    .fifo_entry  (fab_entry),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .error_gray  (error_gray)
  );

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // error responses into the core domain
  vrx_tile_errors u_errors (
    .clock       (clock),
    .reset       (reset),
    .hold        (core_hold),
    .error_gray  (error_gray),
    .error_count (ev_axi_errors)
  );

  // idle
  always @(posedge clock) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~walker_busy & ~repack_busy & ~align_busy & ~bursts_busy & fifo_drained;
    end
  end

endmodule
