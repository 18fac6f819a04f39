module vrx_top #(
  parameter LANES = 3
) (
  input            core_pll_clk,
  input            serdes_clk,
  input            core_clk_sel,
  input            mac_clk,
  input            fab_clk,
  input            apb_clk,
  input            scan_clk,
  input            rst_core_n,
  input            rst_mac_n,
  input            rst_fab_n,
  input            rst_apb_n,
  input  [511:0]   rx0_tdata,
  input  [63:0]    rx0_tkeep,
  input            rx0_tlast,
  input            rx0_tuser,
  input            rx0_tvalid,
  output           rx0_tready,
  input  [511:0]   rx1_tdata,
  input  [63:0]    rx1_tkeep,
  input            rx1_tlast,
  input            rx1_tuser,
  input            rx1_tvalid,
  output           rx1_tready,
  output [31:0]    axi_awaddr,
  output [7:0]     axi_awlen,
  output [2:0]     axi_awsize,
  output [1:0]     axi_awburst,
  output           axi_awvalid,
  input            axi_awready,
  output [255:0]   axi_wdata,
  output [31:0]    axi_wstrb,
  output           axi_wlast,
  output           axi_wvalid,
  input            axi_wready,
  input  [1:0]     axi_bresp,
  input            axi_bvalid,
  output           axi_bready,
  input            apb_psel,
  input            apb_penable,
  input            apb_pwrite,
  input  [11:0]    apb_paddr,
  input  [31:0]    apb_pwdata,
  output [31:0]    apb_prdata,
  output           apb_pready,
  output           apb_pslverr,
  input            test_mode,
  input            scan_en,
  input  [15:0]    scan_in,
  output [15:0]    scan_out
);

  wire core_clock;
  wire mac_clock;
  wire fab_clock;
  wire apb_clock;
  wire core_reset_root;
  wire mac_reset_root;
  wire fab_reset_root;
  wire apb_reset_root;

  vrx_clocks u_clocks (
    .core_pll_clk    (core_pll_clk),
    .serdes_clk      (serdes_clk),
    .core_clk_sel    (core_clk_sel),
    .mac_clk         (mac_clk),
    .fab_clk         (fab_clk),
    .apb_clk         (apb_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .rst_mac_n       (rst_mac_n),
    .rst_fab_n       (rst_fab_n),
    .rst_apb_n       (rst_apb_n),
    .core_clock      (core_clock),
    .mac_clock       (mac_clock),
    .fab_clock       (fab_clock),
    .apb_clock       (apb_clock),
    .core_reset_root (core_reset_root),
    .mac_reset_root  (mac_reset_root),
    .fab_reset_root  (fab_reset_root),
    .apb_reset_root  (apb_reset_root)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // ingest
  wire [1:0]   port_enable;
  wire [1:0]   beat_valid;
  wire [1:0]   beat_ready;
  wire [511:0] beat0_data;
  wire [511:0] beat1_data;
  wire [6:0]   beat0_count;
  wire [6:0]   beat1_count;
  wire [1:0]   beat_last;
  wire [1:0]   beat_error;
  wire [1:0]   ingest_idle;

  vrx_ingest #(.PORT(0)) u_ingest0 (
    .mac_clock             (mac_clock),
    .mac_reset_root        (mac_reset_root),
    .rx_tdata              (rx0_tdata),
    .rx_tkeep              (rx0_tkeep),
    .rx_tlast              (rx0_tlast),
    .rx_tuser              (rx0_tuser),
    .rx_tvalid             (rx0_tvalid),
    .rx_tready             (rx0_tready),
    .clock                 (core_clock),
    .reset_root            (core_reset_root),
    .port_enable           (port_enable[0]),
    .beat_valid            (beat_valid[0]),
    .beat_ready            (beat_ready[0]),
    .beat_data             (beat0_data),
    .beat_count            (beat0_count),
    .beat_last             (beat_last[0]),
    .beat_error            (beat_error[0]),
    .idle                  (ingest_idle[0]),
    .core_reset_root_async (core_reset_root),
    .test_mode             (test_mode)
  );

  vrx_ingest #(.PORT(1)) u_ingest1 (
    .mac_clock             (mac_clock),
    .mac_reset_root        (mac_reset_root),
    .rx_tdata              (rx1_tdata),
    .rx_tkeep              (rx1_tkeep),
    .rx_tlast              (rx1_tlast),
    .rx_tuser              (rx1_tuser),
    .rx_tvalid             (rx1_tvalid),
    .rx_tready             (rx1_tready),
    .clock                 (core_clock),
    .reset_root            (core_reset_root),
    .port_enable           (port_enable[1]),
    .beat_valid            (beat_valid[1]),
    .beat_ready            (beat_ready[1]),
    .beat_data             (beat1_data),
    .beat_count            (beat1_count),
    .beat_last             (beat_last[1]),
    .beat_error            (beat_error[1]),
    .idle                  (ingest_idle[1]),
    .core_reset_root_async (core_reset_root),
    .test_mode             (test_mode)
  );

  // parsers
  wire [1:0]   hdr_valid;
  wire [1:0]   hdr_ready;
  wire [7:0]   hdr0_tag;
  wire [7:0]   hdr1_tag;
  wire [1:0]   hdr0_verdict;
  wire [1:0]   hdr1_verdict;
  wire [31:0]  hdr0_group;
  wire [31:0]  hdr1_group;
  wire [15:0]  hdr0_udp_port;
  wire [15:0]  hdr1_udp_port;
  wire [31:0]  hdr0_ext_seq;
  wire [31:0]  hdr1_ext_seq;
  wire [1:0]   hdr_marker;
  wire [1:0]   hdr0_rows;
  wire [1:0]   hdr1_rows;
  wire [47:0]  hdr0_row_length;
  wire [47:0]  hdr1_row_length;
  wire [44:0]  hdr0_row_number;
  wire [44:0]  hdr1_row_number;
  wire [44:0]  hdr0_row_offset;
  wire [44:0]  hdr1_row_offset;

  wire [1:0]   slice_valid;
  wire [1:0]   slice_ready;
  wire [511:0] slice0_data;
  wire [511:0] slice1_data;
  wire [5:0]   slice0_start;
  wire [5:0]   slice1_start;
  wire [6:0]   slice0_count;
  wire [6:0]   slice1_count;
  wire [1:0]   slice_first;
  wire [1:0]   slice_last;
  wire [1:0]   slice_empty;
  wire [1:0]   slice0_row;
  wire [1:0]   slice1_row;
  wire [7:0]   slice0_tag;
  wire [7:0]   slice1_tag;

  wire [1:0]   ev_frame;
  wire [1:0]   ev_format_drop;
  wire [1:0]   ev_error_drop;
  wire [1:0]   ev_length_drop;
  wire [1:0]   parser_idle;

  vrx_parser #(.PORT(0)) u_parser0 (
    .clock            (core_clock),
    .reset_root       (core_reset_root),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid[0]),
    .beat_ready       (beat_ready[0]),
    .beat_data        (beat0_data),
    .beat_count       (beat0_count),
    .beat_last        (beat_last[0]),
    .beat_error       (beat_error[0]),
    .hdr_valid        (hdr_valid[0]),
    .hdr_ready        (hdr_ready[0]),
    .hdr_tag          (hdr0_tag),
    .hdr_verdict      (hdr0_verdict),
    .hdr_group        (hdr0_group),
    .hdr_udp_port     (hdr0_udp_port),
    .hdr_ext_seq      (hdr0_ext_seq),
    .hdr_marker       (hdr_marker[0]),
    .hdr_rows         (hdr0_rows),
    .hdr_row_length   (hdr0_row_length),
    .hdr_row_number   (hdr0_row_number),
    .hdr_row_offset   (hdr0_row_offset),
    .slice_valid      (slice_valid[0]),
    .slice_ready      (slice_ready[0]),
    .slice_data       (slice0_data),
    .slice_start      (slice0_start),
    .slice_count      (slice0_count),
    .slice_first      (slice_first[0]),
    .slice_last       (slice_last[0]),
    .slice_empty      (slice_empty[0]),
    .slice_row        (slice0_row),
    .slice_tag        (slice0_tag),
    .ev_frame         (ev_frame[0]),
    .ev_format_drop   (ev_format_drop[0]),
    .ev_error_drop    (ev_error_drop[0]),
    .ev_length_drop   (ev_length_drop[0]),
    .idle             (parser_idle[0])
  );

  vrx_parser #(.PORT(1)) u_parser1 (
    .clock            (core_clock),
    .reset_root       (core_reset_root),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid[1]),
    .beat_ready       (beat_ready[1]),
    .beat_data        (beat1_data),
    .beat_count       (beat1_count),
    .beat_last        (beat_last[1]),
    .beat_error       (beat_error[1]),
    .hdr_valid        (hdr_valid[1]),
    .hdr_ready        (hdr_ready[1]),
    .hdr_tag          (hdr1_tag),
    .hdr_verdict      (hdr1_verdict),
    .hdr_group        (hdr1_group),
    .hdr_udp_port     (hdr1_udp_port),
    .hdr_ext_seq      (hdr1_ext_seq),
    .hdr_marker       (hdr_marker[1]),
    .hdr_rows         (hdr1_rows),
    .hdr_row_length   (hdr1_row_length),
    .hdr_row_number   (hdr1_row_number),
    .hdr_row_offset   (hdr1_row_offset),
    .slice_valid      (slice_valid[1]),
    .slice_ready      (slice_ready[1]),
    .slice_data       (slice1_data),
    .slice_start      (slice1_start),
    .slice_count      (slice1_count),
    .slice_first      (slice_first[1]),
    .slice_last       (slice_last[1]),
    .slice_empty      (slice_empty[1]),
    .slice_row        (slice1_row),
    .slice_tag        (slice1_tag),
    .ev_frame         (ev_frame[1]),
    .ev_format_drop   (ev_format_drop[1]),
    .ev_error_drop    (ev_error_drop[1]),
    .ev_length_drop   (ev_length_drop[1]),
    .idle             (parser_idle[1])
  );

  // header path
  wire         look_valid;
  wire         look_ready;
  wire         look_port;
  wire         look_hit;
  wire [6:0]   look_flow;
  wire [7:0]   look_tag;
  wire [1:0]   look_verdict;
  wire [31:0]  look_ext_seq;
  wire         look_marker;
  wire [1:0]   look_rows;
  wire [47:0]  look_row_length;
  wire [44:0]  look_row_number;
  wire [44:0]  look_row_offset;

  wire         table_req_valid;
  wire         table_req_ready;
  wire         table_req_write;
  wire [7:0]   table_req_bucket;
  wire [63:0]  table_req_data;
  wire         table_resp_valid;
  wire [63:0]  table_resp_data;
  wire         lookup_init_done;

  vrx_flow_lookup u_lookup (
    .clock            (core_clock),
    .reset_root       (core_reset_root),
    .test_mode        (test_mode),
    .hdr0_valid       (hdr_valid[0]),
    .hdr0_ready       (hdr_ready[0]),
    .hdr0_tag         (hdr0_tag),
    .hdr0_verdict     (hdr0_verdict),
    .hdr0_group       (hdr0_group),
    .hdr0_udp_port    (hdr0_udp_port),
    .hdr0_ext_seq     (hdr0_ext_seq),
    .hdr0_marker      (hdr_marker[0]),
    .hdr0_rows        (hdr0_rows),
    .hdr0_row_length  (hdr0_row_length),
    .hdr0_row_number  (hdr0_row_number),
    .hdr0_row_offset  (hdr0_row_offset),
    .hdr1_valid       (hdr_valid[1]),
    .hdr1_ready       (hdr_ready[1]),
    .hdr1_tag         (hdr1_tag),
    .hdr1_verdict     (hdr1_verdict),
    .hdr1_group       (hdr1_group),
    .hdr1_udp_port    (hdr1_udp_port),
    .hdr1_ext_seq     (hdr1_ext_seq),
    .hdr1_marker      (hdr_marker[1]),
    .hdr1_rows        (hdr1_rows),
    .hdr1_row_length  (hdr1_row_length),
    .hdr1_row_number  (hdr1_row_number),
    .hdr1_row_offset  (hdr1_row_offset),
    .look_valid       (look_valid),
    .look_ready       (look_ready),
    .look_port        (look_port),
    .look_hit         (look_hit),
    .look_flow        (look_flow),
    .look_tag         (look_tag),
    .look_verdict     (look_verdict),
    .look_ext_seq     (look_ext_seq),
    .look_marker      (look_marker),
    .look_rows        (look_rows),
    .look_row_length  (look_row_length),
    .look_row_number  (look_row_number),
    .look_row_offset  (look_row_offset),
    .table_req_valid  (table_req_valid),
    .table_req_ready  (table_req_ready),
    .table_req_write  (table_req_write),
    .table_req_bucket (table_req_bucket),
    .table_req_data   (table_req_data),
    .table_resp_valid (table_resp_valid),
    .table_resp_data  (table_resp_data),
    .init_done        (lookup_init_done)
  );

  wire         cmd_valid;
  wire         cmd_ready;
  wire [1:0]   cmd_op;
  wire [6:0]   cmd_flow;
  wire [63:0]  cmd_geom0;
  wire [63:0]  cmd_geom1;
  wire         cmd_done;
  wire [255:0] cmd_read_data;

  wire [1:0]   verdict_valid;
  wire [1:0]   verdict_ready;
  wire [7:0]   verdict_tag;
  wire [1:0]   verdict_rows;
  wire [47:0]  verdict_write_bytes;
  wire [95:0]  verdict_address;
  wire [1:0]   ev_accepted;
  wire         ev_noflow;
  wire         context_init_done;

  vrx_context u_context (
    .clock               (core_clock),
    .reset_root          (core_reset_root),
    .test_mode           (test_mode),
    .look_valid          (look_valid),
    .look_ready          (look_ready),
    .look_port           (look_port),
    .look_hit            (look_hit),
    .look_flow           (look_flow),
    .look_tag            (look_tag),
    .look_verdict        (look_verdict),
    .look_ext_seq        (look_ext_seq),
    .look_marker         (look_marker),
    .look_rows           (look_rows),
    .look_row_length     (look_row_length),
    .look_row_number     (look_row_number),
    .look_row_offset     (look_row_offset),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_op              (cmd_op),
    .cmd_flow            (cmd_flow),
    .cmd_geom0           (cmd_geom0),
    .cmd_geom1           (cmd_geom1),
    .cmd_done            (cmd_done),
    .cmd_read_data       (cmd_read_data),
    .verdict_valid       (verdict_valid),
    .verdict_ready       (verdict_ready),
    .verdict_tag         (verdict_tag),
    .verdict_rows        (verdict_rows),
    .verdict_write_bytes (verdict_write_bytes),
    .verdict_address     (verdict_address),
    .ev_accepted         (ev_accepted),
    .ev_noflow           (ev_noflow),
    .init_done           (context_init_done)
  );

  // payload path
  wire [1:0]           chunk_valid;
  wire [1:0]           chunk_ready;
  wire [LANES*64-1:0]  chunk_data;
  wire [383:0]         chunk_data_wide;
  wire [5:0]           chunk_count;
  wire                 chunk_first;
  wire                 chunk_last;
  wire                 chunk_empty;
  wire [1:0]           chunk_row;
  wire [7:0]           chunk_tag;
  wire                 lanes_idle;

  vrx_lanes #(.LANES(LANES)) u_lanes (
    .clock        (core_clock),
    .reset_root   (core_reset_root),
    .test_mode    (test_mode),
    .slice0_valid (slice_valid[0]),
    .slice0_ready (slice_ready[0]),
    .slice0_data  (slice0_data),
    .slice0_start (slice0_start),
    .slice0_count (slice0_count),
    .slice0_first (slice_first[0]),
    .slice0_last  (slice_last[0]),
    .slice0_empty (slice_empty[0]),
    .slice0_row   (slice0_row),
    .slice0_tag   (slice0_tag),
    .slice1_valid (slice_valid[1]),
    .slice1_ready (slice_ready[1]),
    .slice1_data  (slice1_data),
    .slice1_start (slice1_start),
    .slice1_count (slice1_count),
    .slice1_first (slice_first[1]),
    .slice1_last  (slice_last[1]),
    .slice1_empty (slice_empty[1]),
    .slice1_row   (slice1_row),
    .slice1_tag   (slice1_tag),
    .chunk_valid  (chunk_valid),
    .chunk_ready  (chunk_ready),
    .chunk_data   (chunk_data),
    .chunk_count  (chunk_count),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_empty  (chunk_empty),
    .chunk_row    (chunk_row),
    .chunk_tag    (chunk_tag),
    .idle         (lanes_idle)
  );

  assign chunk_data_wide = {{(384 - LANES * 64){1'b0}}, chunk_data};

  wire [1:0]   alloc_valid;
  wire [1:0]   alloc_ready;
  wire [7:0]   alloc0_page;
  wire [7:0]   alloc1_page;
  wire [1:0]   next_valid;
  wire [1:0]   next_ready;
  wire [7:0]   next0_page;
  wire [7:0]   next1_page;
  wire [15:0]  next0_entry;
  wire [15:0]  next1_entry;
  wire [1:0]   pool_write_valid;
  wire [1:0]   pool_write_ready;
  wire [2:0]   pool_write0_bank;
  wire [2:0]   pool_write1_bank;
  wire [7:0]   pool_write0_row;
  wire [7:0]   pool_write1_row;
  wire [255:0] pool_write0_data;
  wire [255:0] pool_write1_data;
  wire [1:0]   job_valid;
  wire [1:0]   job_ready;
  wire [1:0]   job_drop;
  wire [7:0]   job0_first_page;
  wire [7:0]   job1_first_page;
  wire [15:0]  job0_length;
  wire [15:0]  job1_length;
  wire [31:0]  job0_address;
  wire [31:0]  job1_address;
  wire [15:0]  job0_write_bytes;
  wire [15:0]  job1_write_bytes;
  wire [1:0]   ev_pool_stall;
  wire [1:0]   writer_idle;

  vrx_writer #(.PORT(0)) u_writer0 (
    .clock               (core_clock),
    .reset_root          (core_reset_root),
    .test_mode           (test_mode),
    .chunk_valid         (chunk_valid[0]),
    .chunk_ready         (chunk_ready[0]),
    .chunk_data          (chunk_data_wide),
    .chunk_count         (chunk_count),
    .chunk_first         (chunk_first),
    .chunk_last          (chunk_last),
    .chunk_empty         (chunk_empty),
    .chunk_row           (chunk_row),
    .chunk_tag           (chunk_tag),
    .alloc_valid         (alloc_valid[0]),
    .alloc_page          (alloc0_page),
    .alloc_ready         (alloc_ready[0]),
    .next_valid          (next_valid[0]),
    .next_ready          (next_ready[0]),
    .next_page           (next0_page),
    .next_entry          (next0_entry),
    .pool_valid          (pool_write_valid[0]),
    .pool_ready          (pool_write_ready[0]),
    .pool_bank           (pool_write0_bank),
    .pool_row            (pool_write0_row),
    .pool_data           (pool_write0_data),
    .verdict_valid       (verdict_valid[0]),
    .verdict_ready       (verdict_ready[0]),
    .verdict_tag         (verdict_tag),
    .verdict_rows        (verdict_rows),
    .verdict_write_bytes (verdict_write_bytes),
    .verdict_address     (verdict_address),
    .job_valid           (job_valid[0]),
    .job_ready           (job_ready[0]),
    .job_drop            (job_drop[0]),
    .job_first_page      (job0_first_page),
    .job_length          (job0_length),
    .job_address         (job0_address),
    .job_write_bytes     (job0_write_bytes),
    .ev_pool_stall       (ev_pool_stall[0]),
    .idle                (writer_idle[0])
  );

  vrx_writer #(.PORT(1)) u_writer1 (
    .clock               (core_clock),
    .reset_root          (core_reset_root),
    .test_mode           (test_mode),
    .chunk_valid         (chunk_valid[1]),
    .chunk_ready         (chunk_ready[1]),
    .chunk_data          (chunk_data_wide),
    .chunk_count         (chunk_count),
    .chunk_first         (chunk_first),
    .chunk_last          (chunk_last),
    .chunk_empty         (chunk_empty),
    .chunk_row           (chunk_row),
    .chunk_tag           (chunk_tag),
    .alloc_valid         (alloc_valid[1]),
    .alloc_page          (alloc1_page),
    .alloc_ready         (alloc_ready[1]),
    .next_valid          (next_valid[1]),
    .next_ready          (next_ready[1]),
    .next_page           (next1_page),
    .next_entry          (next1_entry),
    .pool_valid          (pool_write_valid[1]),
    .pool_ready          (pool_write_ready[1]),
    .pool_bank           (pool_write1_bank),
    .pool_row            (pool_write1_row),
    .pool_data           (pool_write1_data),
    .verdict_valid       (verdict_valid[1]),
    .verdict_ready       (verdict_ready[1]),
    .verdict_tag         (verdict_tag),
    .verdict_rows        (verdict_rows),
    .verdict_write_bytes (verdict_write_bytes),
    .verdict_address     (verdict_address),
    .job_valid           (job_valid[1]),
    .job_ready           (job_ready[1]),
    .job_drop            (job_drop[1]),
    .job_first_page      (job1_first_page),
    .job_length          (job1_length),
    .job_address         (job1_address),
    .job_write_bytes     (job1_write_bytes),
    .ev_pool_stall       (ev_pool_stall[1]),
    .idle                (writer_idle[1])
  );

  wire         next_read_valid;
  wire         next_read_ready;
  wire [7:0]   next_read_page;
  wire         next_read_data_valid;
  wire [15:0]  next_read_entry;
  wire         free_valid;
  wire         free_ready;
  wire [7:0]   free_page;
  wire         alloc_init_done;
  wire         alloc_idle;

  vrx_page_alloc u_alloc (
    .clock                (core_clock),
    .reset_root           (core_reset_root),
    .test_mode            (test_mode),
    .alloc0_valid         (alloc_valid[0]),
    .alloc0_page          (alloc0_page),
    .alloc0_ready         (alloc_ready[0]),
    .alloc1_valid         (alloc_valid[1]),
    .alloc1_page          (alloc1_page),
    .alloc1_ready         (alloc_ready[1]),
    .next0_valid          (next_valid[0]),
    .next0_ready          (next_ready[0]),
    .next0_page           (next0_page),
    .next0_entry          (next0_entry),
    .next1_valid          (next_valid[1]),
    .next1_ready          (next_ready[1]),
    .next1_page           (next1_page),
    .next1_entry          (next1_entry),
    .next_read_valid      (next_read_valid),
    .next_read_ready      (next_read_ready),
    .next_read_page       (next_read_page),
    .next_read_data_valid (next_read_data_valid),
    .next_read_entry      (next_read_entry),
    .free_valid           (free_valid),
    .free_ready           (free_ready),
    .free_page            (free_page),
    .init_done            (alloc_init_done),
    .idle                 (alloc_idle)
  );

  wire         pool_read_valid;
  wire         pool_read_ready;
  wire [2:0]   pool_read_bank;
  wire [7:0]   pool_read_row;
  wire         pool_read_data_valid;
  wire [255:0] pool_read_data;

  vrx_pool u_pool (
    .clock           (core_clock),
    .reset_root      (core_reset_root),
    .test_mode       (test_mode),
    .write0_valid    (pool_write_valid[0]),
    .write0_ready    (pool_write_ready[0]),
    .write0_bank     (pool_write0_bank),
    .write0_row      (pool_write0_row),
    .write0_data     (pool_write0_data),
    .write1_valid    (pool_write_valid[1]),
    .write1_ready    (pool_write_ready[1]),
    .write1_bank     (pool_write1_bank),
    .write1_row      (pool_write1_row),
    .write1_data     (pool_write1_data),
    .read_valid      (pool_read_valid),
    .read_ready      (pool_read_ready),
    .read_bank       (pool_read_bank),
    .read_row        (pool_read_row),
    .read_data_valid (pool_read_data_valid),
    .read_data       (pool_read_data)
  );

  // tile writer
  wire         ev_row_written;
  wire [3:0]   ev_axi_errors;
  wire         tile_idle;

  vrx_tile_writer u_tile (
    .clock                 (core_clock),
    .reset_root            (core_reset_root),
    .test_mode             (test_mode),
    .core_reset_root_async (core_reset_root),
    .job0_valid            (job_valid[0]),
    .job0_ready            (job_ready[0]),
    .job0_drop             (job_drop[0]),
    .job0_first_page       (job0_first_page),
    .job0_length           (job0_length),
    .job0_address          (job0_address),
    .job0_write_bytes      (job0_write_bytes),
    .job1_valid            (job_valid[1]),
    .job1_ready            (job_ready[1]),
    .job1_drop             (job_drop[1]),
    .job1_first_page       (job1_first_page),
    .job1_length           (job1_length),
    .job1_address          (job1_address),
    .job1_write_bytes      (job1_write_bytes),
    .next_read_valid       (next_read_valid),
    .next_read_ready       (next_read_ready),
    .next_read_page        (next_read_page),
    .next_read_data_valid  (next_read_data_valid),
    .next_read_entry       (next_read_entry),
    .read_valid            (pool_read_valid),
    .read_ready            (pool_read_ready),
    .read_bank             (pool_read_bank),
    .read_row              (pool_read_row),
    .read_data_valid       (pool_read_data_valid),
    .read_data             (pool_read_data),
    .free_valid            (free_valid),
    .free_ready            (free_ready),
    .free_page             (free_page),
    .ev_row_written        (ev_row_written),
    .ev_axi_errors         (ev_axi_errors),
    .idle                  (tile_idle),
    .fab_clock             (fab_clock),
    .fab_reset_root        (fab_reset_root),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready)
  );

  // registers
  wire init_done = lookup_init_done && context_init_done && alloc_init_done;
  wire idle = &ingest_idle && &parser_idle && lanes_idle && &writer_idle && alloc_idle && tile_idle;

  vrx_regs u_regs (
    .apb_clock             (apb_clock),
    .apb_reset_root        (apb_reset_root),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clock                 (core_clock),
    .reset_root            (core_reset_root),
    .test_mode             (test_mode),
    .core_reset_root_async (core_reset_root),
    .core_clk_sel          (core_clk_sel),
    .port_enable           (port_enable),
    .table_req_valid       (table_req_valid),
    .table_req_ready       (table_req_ready),
    .table_req_write       (table_req_write),
    .table_req_bucket      (table_req_bucket),
    .table_req_data        (table_req_data),
    .table_resp_valid      (table_resp_valid),
    .table_resp_data       (table_resp_data),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_op                (cmd_op),
    .cmd_flow              (cmd_flow),
    .cmd_geom0             (cmd_geom0),
    .cmd_geom1             (cmd_geom1),
    .cmd_done              (cmd_done),
    .cmd_read_data         (cmd_read_data),
    .init_done             (init_done),
    .idle                  (idle),
    .ev_frame              (ev_frame),
    .ev_format_drop        (ev_format_drop),
    .ev_error_drop         (ev_error_drop),
    .ev_length_drop        (ev_length_drop),
    .ev_accepted           (ev_accepted),
    .ev_noflow             (ev_noflow),
    .ev_row_written        (ev_row_written),
    .ev_axi_errors         (ev_axi_errors),
    .ev_pool_stall         (ev_pool_stall)
  );

endmodule
