module vrx_regs (
  input             apb_clock,
  input             apb_reset_root,
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg        apb_pready,
  output reg        apb_pslverr,

  input             clock,
  input             reset_root,
  input             test_mode,
  input             core_reset_root_async,
  input             core_clk_sel,

  output reg [1:0]  port_enable,

  output reg        table_req_valid,
  input             table_req_ready,
  output reg        table_req_write,
  output reg [7:0]  table_req_bucket,
  output reg [63:0] table_req_data,
  input             table_resp_valid,
  input      [63:0] table_resp_data,

  output reg        cmd_valid,
  input             cmd_ready,
  output reg [1:0]  cmd_op,
  output reg [6:0]  cmd_flow,
  output reg [63:0] cmd_geom0,
  output reg [63:0] cmd_geom1,
  input             cmd_done,
  input     [255:0] cmd_read_data,

  input             init_done,
  input             idle,

  input      [1:0]  ev_frame,
  input      [1:0]  ev_format_drop,
  input      [1:0]  ev_error_drop,
  input      [1:0]  ev_length_drop,
  input      [1:0]  ev_accepted,
  input             ev_noflow,
  input             ev_row_written,
  input      [3:0]  ev_axi_errors,
  input      [1:0]  ev_pool_stall
);

  localparam [31:0] ID_VALUE = 32'h5652_5801;

  localparam [9:0] ADDR_ID = 10'h000;
  localparam [9:0] ADDR_CTRL = 10'h001;
  localparam [9:0] ADDR_STATUS = 10'h002;
  localparam [9:0] ADDR_TABLE_ADDR = 10'h004;
  localparam [9:0] ADDR_TABLE_LO = 10'h005;
  localparam [9:0] ADDR_TABLE_HI = 10'h006;
  localparam [9:0] ADDR_TABLE_CMD = 10'h007;
  localparam [9:0] ADDR_GEOM0_LO = 10'h008;
  localparam [9:0] ADDR_GEOM0_HI = 10'h009;
  localparam [9:0] ADDR_GEOM1_LO = 10'h00A;
  localparam [9:0] ADDR_GEOM1_HI = 10'h00B;
  localparam [9:0] ADDR_FLOW_CMD = 10'h00C;
  localparam [9:0] ADDR_NOFLOW = 10'h050;
  localparam [9:0] ADDR_ROWS = 10'h051;
  localparam [9:0] ADDR_AXI_ERRORS = 10'h052;
  localparam [9:0] ADDR_POOL_STALLS = 10'h053;

  localparam [1:0] APB_IDLE = 2'd0;
  localparam [1:0] APB_WAIT = 2'd1;
  localparam [1:0] APB_ABORT = 2'd2;
  localparam [1:0] APB_DONE = 2'd3;

  wire apb_hold;
  wire apb_clear;
  wire core_hold;
  wire core_clear;

  reg apb_reset;
  reg reset;

  always @(posedge apb_clock) begin
    apb_reset <= apb_reset_root;
  end

  always @(posedge clock) begin
    reset <= reset_root;
  end

  vrx_xing_reset u_xing_reset (
    .a_clock         (apb_clock),
    .a_reset         (apb_reset),
    .a_partner_reset (core_reset_root_async),
    .a_stopped       (1'b1),
    .b_clock         (clock),
    .b_reset         (reset),
    .b_partner_reset (apb_reset_root),
    .b_stopped       (1'b1),
    .a_hold          (apb_hold),
    .a_clear         (apb_clear),
    .b_hold          (core_hold),
    .b_clear         (core_clear)
  );

  // apb side
  reg  [1:0]  apb_state;
  reg         request_toggle;
  reg         acknowledge_seen;
  reg  [11:0] request_address;
  reg  [31:0] request_data;
  reg         request_write;
  wire        acknowledge_sync;
  reg         acknowledge_toggle;
  reg  [31:0] response_data;

  vrx_sync u_acknowledge_sync (
    .clock    (apb_clock),
    .reset    (apb_reset),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  wire acknowledge_edge = acknowledge_sync != acknowledge_seen;

  always @(posedge apb_clock) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      request_address <= 12'd0;
      request_data <= 32'd0;
      request_write <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_clear) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      apb_pready <= 1'b0;
      if (apb_state == APB_WAIT) begin
        apb_state <= APB_ABORT;
      end
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && apb_penable && !apb_hold) begin
            request_address <= apb_paddr;
            request_data <= apb_pwdata;
            request_write <= apb_pwrite;
            request_toggle <= ~request_toggle;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (apb_hold) begin
            apb_state <= APB_ABORT;
          end else if (acknowledge_edge) begin
            acknowledge_seen <= acknowledge_sync;
            apb_prdata <= response_data;
            apb_pready <= 1'b1;
            apb_state <= APB_DONE;
          end
        end
        APB_ABORT: begin
          if (!apb_hold) begin
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // core side request detection
  wire request_sync;
  reg  request_seen;
  reg  executing;
  reg  table_busy;
  reg  cmd_busy;

  vrx_sync u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  wire clock_select_sync;

  vrx_sync u_clock_select_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_clk_sel),
    .data_out (clock_select_sync)
  );

  // register bank clock gate
  wire request_edge = request_sync != request_seen;
  wire bank_enable = reset || core_clear || core_hold || request_edge || executing || table_busy || cmd_busy;
  wire bank_clock;

  vrx_clock_gate u_bank_gate (
    .clock       (clock),
    .enable      (bank_enable),
    .test_enable (test_mode),
    .gated_clock (bank_clock)
  );

  // command decode
  // a misaligned access reads as an unmapped one
  wire        aligned = request_address[1:0] == 2'd0;
  wire        is_write = request_write && aligned;
  wire [9:0]  address = aligned ? request_address[11:2] : 10'h3FF;
  wire        table_command = is_write && address == ADDR_TABLE_CMD && (request_data[0] || request_data[1]);
  wire        flow_command = is_write && address == ADDR_FLOW_CMD && (request_data[9:8] == 2'd1 || request_data[9:8] == 2'd2);
  reg  [31:0] read_value;

  // configuration registers
  reg [7:0]  table_address;
  reg [63:0] table_entry;
  reg [63:0] geometry0;
  reg [63:0] geometry1;
  reg [63:0] context_word0;
  reg [63:0] context_word1;
  reg [63:0] context_word2;
  reg [63:0] context_word3;

  always @(posedge bank_clock) begin
    if (reset) begin
      request_seen <= 1'b0;
      executing <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_data <= 32'd0;
      port_enable <= 2'b00;
      table_address <= 8'd0;
      table_entry <= 64'd0;
      geometry0 <= 64'd0;
      geometry1 <= 64'd0;
      table_req_valid <= 1'b0;
      table_req_write <= 1'b0;
      table_req_bucket <= 8'd0;
      table_req_data <= 64'd0;
      table_busy <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_op <= 2'd0;
      cmd_flow <= 7'd0;
      cmd_geom0 <= 64'd0;
      cmd_geom1 <= 64'd0;
      cmd_busy <= 1'b0;
      context_word0 <= 64'd0;
      context_word1 <= 64'd0;
      context_word2 <= 64'd0;
      context_word3 <= 64'd0;
    end else begin
      if (table_req_valid && table_req_ready) begin
        table_req_valid <= 1'b0;
      end

      if (table_resp_valid) begin
        table_busy <= 1'b0;
        if (!table_req_write) begin
          table_entry <= table_resp_data;
        end
      end

      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (cmd_done) begin
        cmd_busy <= 1'b0;
        if (cmd_op == 2'd2) begin
          context_word0 <= cmd_read_data[63:0];
          context_word1 <= cmd_read_data[127:64];
          context_word2 <= cmd_read_data[191:128];
          context_word3 <= cmd_read_data[255:192];
        end
      end

      if (request_edge && !core_hold && !executing) begin
        request_seen <= request_sync;
        executing <= 1'b1;
      end

      // a command waits while the previous one is busy
      if (executing && !core_hold) begin
        if (table_command && table_busy) begin
          executing <= 1'b1;
        end else if (flow_command && cmd_busy) begin
          executing <= 1'b1;
        end else begin
          executing <= 1'b0;
          response_data <= is_write ? 32'd0 : read_value;
          acknowledge_toggle <= ~acknowledge_toggle;
          if (is_write) begin
            case (address)
              ADDR_CTRL: port_enable <= request_data[1:0];
              ADDR_TABLE_ADDR: table_address <= request_data[7:0];
              ADDR_TABLE_LO: table_entry[31:0] <= request_data;
              ADDR_TABLE_HI: table_entry[63:32] <= request_data;
              ADDR_GEOM0_LO: geometry0[31:0] <= request_data;
              ADDR_GEOM0_HI: geometry0[63:32] <= request_data;
              ADDR_GEOM1_LO: geometry1[31:0] <= request_data;
              ADDR_GEOM1_HI: geometry1[63:32] <= request_data;
              default: begin
              end
            endcase
          end
          if (table_command) begin
            table_req_valid <= 1'b1;
            table_req_write <= request_data[0];
            table_req_bucket <= table_address;
            table_req_data <= table_entry;
            table_busy <= 1'b1;
          end
          if (flow_command) begin
            cmd_valid <= 1'b1;
            cmd_op <= request_data[9:8];
            cmd_flow <= request_data[6:0];
            cmd_geom0 <= geometry0;
            cmd_geom1 <= geometry1;
            cmd_busy <= 1'b1;
          end
        end
      end

      // a hold abandons the access in progress, and its clear restarts the handshake
      if (core_hold) begin
        executing <= 1'b0;
      end

      if (core_clear) begin
        request_seen <= 1'b0;
        acknowledge_toggle <= 1'b0;
      end
    end
  end

  // event counters
  reg [31:0] rx_frames0;
  reg [31:0] rx_frames1;
  reg [31:0] format_drops0;
  reg [31:0] format_drops1;
  reg [31:0] error_drops0;
  reg [31:0] error_drops1;
  reg [31:0] length_drops0;
  reg [31:0] length_drops1;
  reg [31:0] accepted0;
  reg [31:0] accepted1;
  reg [31:0] noflow_drops;
  reg [31:0] rows_written;
  reg [31:0] axi_errors;
  reg [31:0] pool_stalls;
  reg [1:0]  pool_stall_events;

  always @(posedge clock) begin
    if (reset) begin
      rx_frames0 <= 32'd0;
      rx_frames1 <= 32'd0;
      format_drops0 <= 32'd0;
      format_drops1 <= 32'd0;
      error_drops0 <= 32'd0;
      error_drops1 <= 32'd0;
      length_drops0 <= 32'd0;
      length_drops1 <= 32'd0;
      accepted0 <= 32'd0;
      accepted1 <= 32'd0;
      noflow_drops <= 32'd0;
      rows_written <= 32'd0;
      axi_errors <= 32'd0;
      pool_stalls <= 32'd0;
      pool_stall_events <= 2'd0;
    end else begin
      rx_frames0 <= rx_frames0 + {31'd0, ev_frame[0]};
      rx_frames1 <= rx_frames1 + {31'd0, ev_frame[1]};
      format_drops0 <= format_drops0 + {31'd0, ev_format_drop[0]};
      format_drops1 <= format_drops1 + {31'd0, ev_format_drop[1]};
      error_drops0 <= error_drops0 + {31'd0, ev_error_drop[0]};
      error_drops1 <= error_drops1 + {31'd0, ev_error_drop[1]};
      length_drops0 <= length_drops0 + {31'd0, ev_length_drop[0]};
      length_drops1 <= length_drops1 + {31'd0, ev_length_drop[1]};
      accepted0 <= accepted0 + {31'd0, ev_accepted[0]};
      accepted1 <= accepted1 + {31'd0, ev_accepted[1]};
      noflow_drops <= noflow_drops + {31'd0, ev_noflow};
      rows_written <= rows_written + {31'd0, ev_row_written};
      axi_errors <= axi_errors + {28'd0, ev_axi_errors};
      pool_stall_events <= {1'b0, ev_pool_stall[0]} + {1'b0, ev_pool_stall[1]};
      pool_stalls <= pool_stalls + {30'd0, pool_stall_events};
    end
  end

  // read data
  wire [31:0] status_value = {27'd0, clock_select_sync, table_busy, cmd_busy, idle, init_done};

  always @(*) begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, port_enable};
      ADDR_STATUS: read_value = status_value;
      ADDR_TABLE_ADDR: read_value = {24'd0, table_address};
      ADDR_TABLE_LO: read_value = table_entry[31:0];
      ADDR_TABLE_HI: read_value = table_entry[63:32];
      ADDR_GEOM0_LO: read_value = geometry0[31:0];
      ADDR_GEOM0_HI: read_value = geometry0[63:32];
      ADDR_GEOM1_LO: read_value = geometry1[31:0];
      ADDR_GEOM1_HI: read_value = geometry1[63:32];
      10'h010: read_value = context_word0[31:0];
      10'h011: read_value = context_word0[63:32];
      10'h012: read_value = context_word1[31:0];
      10'h013: read_value = context_word1[63:32];
      10'h014: read_value = context_word2[31:0];
      10'h015: read_value = context_word2[63:32];
      10'h016: read_value = context_word3[31:0];
      10'h017: read_value = context_word3[63:32];
      10'h040: read_value = rx_frames0;
      10'h041: read_value = format_drops0;
      10'h042: read_value = error_drops0;
      10'h043: read_value = length_drops0;
      10'h044: read_value = accepted0;
      10'h048: read_value = rx_frames1;
      10'h049: read_value = format_drops1;
      10'h04A: read_value = error_drops1;
      10'h04B: read_value = length_drops1;
      10'h04C: read_value = accepted1;
      ADDR_NOFLOW: read_value = noflow_drops;
      ADDR_ROWS: read_value = rows_written;
      ADDR_AXI_ERRORS: read_value = axi_errors;
      ADDR_POOL_STALLS: read_value = pool_stalls;
      default: read_value = 32'd0;
    endcase
  end

endmodule
