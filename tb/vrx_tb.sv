module vrx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // command codes, shared with the vector generator
  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_APB_WRITE = 8'h01;
  localparam bit [7:0] OP_APB_READ = 8'h02;
  localparam bit [7:0] OP_APB_POLL = 8'h03;
  localparam bit [7:0] OP_WAIT = 8'h04;
  localparam bit [7:0] OP_SEND = 8'h05;
  localparam bit [7:0] OP_SEND_WAIT = 8'h06;
  localparam bit [7:0] OP_QUIET = 8'h07;
  localparam bit [7:0] OP_RESET = 8'h08;
  localparam bit [7:0] OP_RESET_WAIT = 8'h09;
  localparam bit [7:0] OP_AXI_MODE = 8'h0A;
  localparam bit [7:0] OP_AXI_HOLD = 8'h0B;
  localparam bit [7:0] OP_EXPECT = 8'h0C;
  localparam bit [7:0] OP_CHECK_MEMORY = 8'h0D;
  localparam bit [7:0] OP_CHECK_BURSTS = 8'h0E;
  localparam bit [7:0] OP_CHECK_ONLY = 8'h0F;
  localparam bit [7:0] OP_SNAPSHOT = 8'h10;
  localparam bit [7:0] OP_DELTA = 8'h11;
  localparam bit [7:0] OP_ACCOUNT = 8'h12;
  localparam bit [7:0] OP_AXI_ERRORS = 8'h13;
  localparam bit [7:0] OP_CLOCK = 8'h14;
  localparam bit [7:0] OP_PIN = 8'h15;
  localparam bit [7:0] OP_VARIANT = 8'h16;
  localparam bit [7:0] OP_WATCH = 8'h17;
  localparam bit [7:0] OP_FIGURE_HEADER = 8'h18;
  localparam bit [7:0] OP_FIGURE_LINE = 8'h19;
  localparam bit [7:0] OP_TRAP = 8'h1A;
  localparam bit [7:0] OP_TRAP_RELEASE = 8'h1B;
  localparam bit [7:0] OP_APB_START = 8'h1C;
  localparam bit [7:0] OP_APB_FINISH = 8'h1D;
  localparam bit [7:0] OP_WAIT_EDGE = 8'h1E;
  localparam bit [7:0] OP_APB_READ_EITHER = 8'h1F;
  localparam bit [7:0] OP_PHASE = 8'h20;
  localparam bit [7:0] OP_ARM = 8'h21;
  localparam bit [7:0] OP_RANDOM_TRAFFIC = 8'h22;
  localparam bit [7:0] OP_POWER = 8'h23;
  localparam bit [7:0] OP_MEASURE_LATENCY = 8'h24;
  localparam bit [7:0] OP_WAIT_MID_FRAME = 8'h25;
  localparam bit [7:0] OP_HEADER_SIZES = 8'h7E;
  localparam bit [7:0] OP_HEADER = 8'h7F;

  localparam int PACE_LINE_RATE = 1;
  localparam int PACE_RANDOM = 2;

  localparam int COMMANDS = 4096;
  localparam int BEATS = 4096;
  localparam int MEMORY_LINES = 8192;
  localparam int BURST_LINES = 4096;
  localparam int MAX_ERRORS = 20;

  localparam real SERDES_PERIOD = 1.2412;
  localparam real MAC_PERIOD = 3.103;
  localparam real FAB_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // a MAC holds one maximum frame (1518 bytes and 20 of preamble and gap) before it must drop
  localparam real MAC_BUFFER_NS = 1538 * 0.08;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FLOW_CMD = 12'h030;
  localparam bit [11:0] REG_CTX6 = 12'h058;
  localparam bit [11:0] REG_AXI_ERRORS = 12'h148;
  localparam bit [31:0] STATUS_IDLE = 32'h2;
  localparam bit [31:0] STATUS_CMD_BUSY = 32'h4;

  // clocks, resets and static pins

  logic core_pll_clk = 1'b0;
  logic serdes_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_clk_sel = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  real pll_period = 0.678;
  bit pll_running = 1'b1;

  always begin
    #(pll_period / 2.0);
    if (pll_running || core_pll_clk)
      core_pll_clk = ~core_pll_clk;
  end

  initial begin
    #0.05;
    forever #(SERDES_PERIOD / 2.0) serdes_clk = ~serdes_clk;
  end

  initial begin
    #0.31;
    forever #(MAC_PERIOD / 2.0) mac_clk = ~mac_clk;
  end

  initial begin
    #0.13;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #1.7;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #3.3;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // ports

  logic [511:0] rx_tdata [2];
  logic [63:0] rx_tkeep [2];
  logic rx_tlast [2];
  logic rx_tuser [2];
  logic rx_tvalid [2];
  wire rx_tready [2];

  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  logic [1:0] axi_bresp = 2'b00;
  logic axi_bvalid = 1'b0;
  wire axi_bready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  vrx_top dut (
    .core_pll_clk(core_pll_clk),
    .serdes_clk(serdes_clk),
    .core_clk_sel(core_clk_sel),
    .mac_clk(mac_clk),
    .fab_clk(fab_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_fab_n(rst_fab_n),
    .rst_apb_n(rst_apb_n),
    .rx0_tdata(rx_tdata[0]),
    .rx0_tkeep(rx_tkeep[0]),
    .rx0_tlast(rx_tlast[0]),
    .rx0_tuser(rx_tuser[0]),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tready(rx_tready[0]),
    .rx1_tdata(rx_tdata[1]),
    .rx1_tkeep(rx_tkeep[1]),
    .rx1_tlast(rx_tlast[1]),
    .rx1_tuser(rx_tuser[1]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tready(rx_tready[1]),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures

  int error_count = 0;
  string first_error = "";
  int phase = 0;
  string test_name = "";

  function automatic void fail(string message);
    string line;
    line = $sformatf("t=%0.3f ns phase %0d: %s", $realtime, phase, message);
    error_count++;
    if (error_count == 1)
      first_error = line;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %s", line);
  endfunction

  function automatic bit [31:0] xorshift(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // vectors

  // files hold whitespace-separated fields, read into these and packed per line
  bit [31:0] command_words [5 * COMMANDS];
  logic [511:0] beat_words [3 * BEATS];
  logic [255:0] memory_words [4 * MEMORY_LINES];
  bit [31:0] burst_words [7 * BURST_LINES];
  logic [127:0] commands [COMMANDS];
  logic [579:0] beats0 [BEATS];
  logic [579:0] beats1 [BEATS];
  logic [327:0] memory_lines [MEMORY_LINES];
  logic [143:0] burst_lines [BURST_LINES];
  int command_count = 0;
  int beat_count [2];
  int memory_line_count = 0;
  int burst_line_count = 0;

  // a beat line holds the byte count, which gives tkeep
  function automatic logic [579:0] beat_from_words(logic [511:0] flags, logic [511:0] count, logic [511:0] data);
    logic [63:0] keep;
    keep = count[6:0] >= 7'd64 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'h1 << count[6:0]) - 64'h1;
    return {flags[3:0], keep, data};
  endfunction

  function automatic logic [579:0] beat_line(int port, int index);
    if (index < 0 || index >= BEATS)
      return '0;
    return port == 0 ? beats0[index] : beats1[index];
  endfunction

  // expected frame store: set mask and value by address, and the value of each set
  bit [63:0] expected_sets [bit [31:0]];
  bit [7:0] set_value [bit [39:0]];
  bit [7:0] memory [bit [31:0]];
  bit [63:0] allowed_sets = 64'h0;

  // expected bursts: key {address, length, first strobe, last strobe}
  int burst_by_key [bit [103:0]];
  int burst_by_address [bit [39:0]];
  int burst_same_key [BURST_LINES];
  int burst_same_address [BURST_LINES];
  int burst_seen [bit [103:0]];

  function automatic bit [7:0] line_set(int index);
    return burst_lines[index][143:136];
  endfunction

  function automatic int line_predecessor(int index);
    return int'(burst_lines[index][135:120]);
  endfunction

  function automatic int line_repeats(int index);
    return int'(burst_lines[index][119:104]);
  endfunction

  function automatic bit [103:0] line_key(int index);
    return burst_lines[index][103:0];
  endfunction

  task automatic load_vectors();
    string base;
    int handle;
    logic [127:0] header;
    base = {"tests/cases/", test_name};
    handle = $fopen({base, ".cmd.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("no vectors for test %s", test_name));
      return;
    end
    $fclose(handle);
    for (int index = 0; index < 5 * COMMANDS; index++)
      command_words[index] = '0;
    for (int index = 0; index < 3 * BEATS; index++)
      beat_words[index] = '0;
    for (int index = 0; index < 4 * MEMORY_LINES; index++)
      memory_words[index] = '0;
    for (int index = 0; index < 7 * BURST_LINES; index++)
      burst_words[index] = '0;
    $readmemh({base, ".cmd.hex"}, command_words);
    for (int index = 0; index < COMMANDS; index++)
      commands[index] = {command_words[5 * index][7:0], command_words[5 * index + 1][23:0], command_words[5 * index + 2],
                         command_words[5 * index + 3], command_words[5 * index + 4]};
    $readmemh({base, ".rx0.hex"}, beat_words);
    for (int index = 0; index < BEATS; index++)
      beats0[index] = beat_from_words(beat_words[3 * index], beat_words[3 * index + 1], beat_words[3 * index + 2]);
    for (int index = 0; index < 3 * BEATS; index++)
      beat_words[index] = '0;
    $readmemh({base, ".rx1.hex"}, beat_words);
    for (int index = 0; index < BEATS; index++)
      beats1[index] = beat_from_words(beat_words[3 * index], beat_words[3 * index + 1], beat_words[3 * index + 2]);
    $readmemh({base, ".mem.hex"}, memory_words);
    for (int index = 0; index < MEMORY_LINES; index++)
      memory_lines[index] = {memory_words[4 * index][7:0], memory_words[4 * index + 1][31:0],
                             memory_words[4 * index + 2][31:0], memory_words[4 * index + 3]};
    $readmemh({base, ".burst.hex"}, burst_words);
    for (int index = 0; index < BURST_LINES; index++)
      burst_lines[index] = {burst_words[7 * index][7:0], burst_words[7 * index + 1][15:0], burst_words[7 * index + 2][15:0],
                            burst_words[7 * index + 3], burst_words[7 * index + 4][7:0], burst_words[7 * index + 5],
                            burst_words[7 * index + 6]};

    header = commands[0];
    if (header[127:120] != OP_HEADER || header[103:96] != 8'd2) begin
      fail("command file has no header");
      return;
    end
    command_count = int'(header[95:64]);
    memory_line_count = int'(header[31:0]);
    beat_count[0] = int'(commands[1][95:64]);
    beat_count[1] = int'(commands[1][63:32]);
    burst_line_count = int'(commands[1][31:0]);
    if (command_count > COMMANDS || beat_count[0] >= BEATS || beat_count[1] >= BEATS
        || memory_line_count >= MEMORY_LINES || burst_line_count >= BURST_LINES) begin
      fail("vectors exceed the testbench arrays");
      return;
    end
    if (commands[command_count - 1][127:120] !== OP_END)
      fail("command file is cut short");
    if (beats0[beat_count[0]][579:576] !== 4'hF || beats1[beat_count[1]][579:576] !== 4'hF)
      fail("beat file is cut short");
    if (memory_lines[memory_line_count][327:320] !== 8'hFF)
      fail("memory file is cut short");
    if (burst_lines[burst_line_count][143:136] !== 8'hFF)
      fail("burst file is cut short");

    for (int index = 0; index < memory_line_count; index++) begin
      bit [7:0] set;
      bit [31:0] address;
      bit [31:0] mask;
      bit [255:0] data;
      {set, address, mask, data} = memory_lines[index];
      if (set > 63)
        fail("memory line set out of range");
      for (int lane = 0; lane < 32; lane++) begin
        if (mask[lane]) begin
          bit [31:0] byte_address;
          byte_address = address + lane;
          if (!expected_sets.exists(byte_address))
            expected_sets[byte_address] = 64'h0;
          expected_sets[byte_address][set[5:0]] = 1'b1;
          set_value[{set, byte_address}] = data[8 * lane +: 8];
        end
      end
    end

    for (int index = 0; index < burst_line_count; index++) begin
      bit [103:0] key;
      bit [39:0] address_key;
      key = line_key(index);
      address_key = key[103:64];
      burst_same_key[index] = burst_by_key.exists(key) ? burst_by_key[key] : -1;
      burst_by_key[key] = index;
      burst_same_address[index] = burst_by_address.exists(address_key) ? burst_by_address[address_key] : -1;
      burst_by_address[address_key] = index;
    end
  endtask

  // reset bookkeeping

  real core_fall = -1.0e9;
  real core_rise = -1.0e9;
  real mac_fall = -1.0e9;
  real fab_fall = -1.0e9;
  real apb_rise = -1.0e9;
  int resets_active = 0;
  bit armed = 1'b1;

  // a cleared enable stops the port at the next frame boundary once it has crossed into the mac domain
  bit [1:0] port_enable = 2'b00;
  real port_disable_time [2] = '{0.0, 0.0};

  // APB master
  // PREADY is sampled in a clocked block, because a task resumed by an edge may already see
  // values that the edge updated.
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  int apb_state = APB_IDLE;
  bit apb_busy = 1'b0;
  bit apb_request = 1'b0;
  bit apb_abandon = 1'b0;
  bit apb_request_write = 1'b0;
  bit [11:0] apb_request_address = 12'h000;
  bit [31:0] apb_request_data = 32'h0;
  real apb_start = 0.0;
  bit apb_result_write = 1'b0;
  bit [31:0] apb_result_data = 32'h0;
  bit apb_result_error = 1'b0;
  bit apb_result_abandoned = 1'b0;
  bit apb_result_error_required = 1'b0;

  always @(posedge apb_clk) begin
    case (apb_state)
      APB_IDLE: begin
        if (apb_request && rst_apb_n) begin
          apb_request = 1'b0;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_state = APB_SETUP;
        end
      end
      APB_SETUP: begin
        apb_start = $realtime;
        if (apb_abandon || !rst_apb_n)
          apb_finish(1'b1);
        else begin
          apb_penable <= 1'b1;
          apb_state = APB_ACCESS;
        end
      end
      default: begin
        if (apb_abandon || !rst_apb_n)
          apb_finish(1'b1);
        else if (apb_pready) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          if ($realtime - apb_rise < 2 * APB_PERIOD)
            fail($sformatf("APB access to 0x%03h completed in the second cycle after rst_apb_n rose", apb_request_address));
          apb_finish(1'b0);
        end else if ($realtime > apb_start + 20000.0) begin
          fail($sformatf("APB access to 0x%03h got no PREADY in 20 us", apb_request_address));
          apb_finish(1'b1);
        end
      end
    endcase
  end

  function automatic void apb_finish(bit abandoned);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_result_abandoned = abandoned;
    if (!abandoned)
      apb_rules(apb_request_write, apb_request_address, apb_request_data, apb_start);
    apb_state = APB_IDLE;
    apb_busy = 1'b0;
  endfunction

  // an access pending at a core reset ends with an error, and one that starts while the crossing holds waits
  function automatic void apb_rules(bit write, bit [11:0] address, bit [31:0] data, real start);
    real window;
    bit allowed;
    bit required;
    window = 4 * APB_PERIOD;
    allowed = core_fall > start - window && core_fall < start + window;
    allowed = allowed || (core_fall >= start && core_fall < $realtime);
    required = core_fall > start && $realtime > core_fall + window;
    apb_result_error_required = required;
    if (apb_result_error && !allowed)
      fail($sformatf("PSLVERR on an access to 0x%03h away from any core reset", address));
    if (!apb_result_error && required)
      fail($sformatf("access to 0x%03h in progress at the core reset at %0.3f ns ended without PSLVERR", address, core_fall));
    if (apb_result_error && !write && apb_result_data != 32'h0)
      fail($sformatf("read of 0x%03h ended with PSLVERR and data 0x%08h", address, apb_result_data));
    if (write && !apb_result_error && address == REG_CTRL) begin
      for (int port = 0; port < 2; port++)
        if (port_enable[port] && !data[port])
          port_disable_time[port] = $realtime;
      port_enable = data[1:0];
    end
  endfunction

  // immediate: the setup phase starts now, in the first cycle after a reset
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit immediate);
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_abandon = 1'b0;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_result_write = write;
    apb_result_data = 32'h0;
    apb_result_error = 1'b0;
    apb_result_abandoned = 1'b0;
    apb_result_error_required = 1'b0;
    if (immediate) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_state = APB_SETUP;
    end else
      apb_request = 1'b1;
    wait (!apb_busy);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    apb_transfer(1'b1, address, data, 1'b0);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_transfer(1'b0, address, 32'h0, 1'b0);
    data = apb_result_data;
    if (apb_result_abandoned)
      fail($sformatf("read of 0x%03h was abandoned", address));
    else if (apb_result_error)
      fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_poll(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask, input int timeout_us);
    bit [31:0] data;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      apb_read(address, data);
      if ((data & mask) == (value & mask))
        break;
      if ($realtime > limit) begin
        fail($sformatf("register 0x%03h read 0x%08h, waited %0d us for 0x%08h under mask 0x%08h",
                       address, data, timeout_us, value, mask));
        break;
      end
    end
  endtask

  // MAC senders
  // Like the APB master, they sample TREADY in a clocked block.
  int send_first [2];
  int send_frames [2];
  int send_repeat [2];
  int send_pacing [2];
  bit send_busy [2];
  int port_position [2];
  int sent_frames [2];
  int sent_rounds [2];
  int beat_index [2];
  bit in_frame [2];
  bit frame_start [2];
  int idle_cycles [2];
  real scheduled [2];
  real slot [2];
  real line_next [2];
  int line_offered = 0;
  int line_lost = 0;
  int frames_started [2];
  int frames_cut [2];
  bit [31:0] sender_random [2];
  real measure_start = -1.0;
  bit measure_armed = 1'b0;
  int measured_latency = 0;

  function automatic int frame_bytes(int port, int first);
    int total;
    logic [579:0] line;
    total = 0;
    for (int index = first; index < BEATS; index++) begin
      line = beat_line(port, index);
      total += $countones(line[575:512]);
      if (line[576])
        break;
    end
    return total;
  endfunction

  function automatic int skip_frames(int port, int first, int count);
    int index;
    index = first;
    for (int frame = 0; frame < count; frame++) begin
      while (index < BEATS && !beat_line(port, index)[576])
        index++;
      index++;
    end
    return index;
  endfunction

  function automatic bit [31:0] sender_draw(int port);
    bit [31:0] state;
    state = sender_random[port];
    void'(xorshift(state));
    sender_random[port] = state;
    return state;
  endfunction

  // the sender has a frame to go and its pacing lets it start now
  function automatic bit frame_due(int port);
    if (!send_busy[port] || !rst_mac_n)
      return 1'b0;
    if (send_pacing[port] == PACE_LINE_RATE)
      return $realtime >= scheduled[port];
    if (send_pacing[port] == PACE_RANDOM)
      return idle_cycles[port] == 0;
    return 1'b1;
  endfunction

  function automatic void next_frame(int port);
    in_frame[port] = 1'b0;
    sent_frames[port]++;
    if (sent_frames[port] == send_frames[port]) begin
      sent_frames[port] = 0;
      sent_rounds[port]++;
      beat_index[port] = send_first[port];
      if (sent_rounds[port] == send_repeat[port])
        send_busy[port] = 1'b0;
    end
    if (send_pacing[port] == PACE_LINE_RATE)
      scheduled[port] = line_next[port];
    if (send_pacing[port] == PACE_RANDOM)
      idle_cycles[port] = int'(sender_draw(port) % 4);
  endfunction

  // the beat that goes on the port next, with the bookkeeping of a frame start
  function automatic logic [579:0] next_beat(int port);
    logic [579:0] line;
    line = beat_line(port, beat_index[port]);
    if (!in_frame[port] && send_pacing[port] == PACE_LINE_RATE)
      slot[port] = (frame_bytes(port, beat_index[port]) + 20) * 0.08;
    if (!in_frame[port] && measure_armed && measure_start < 0.0)
      measure_start = $realtime;
    frame_start[port] = !in_frame[port];
    in_frame[port] = 1'b1;
    return line;
  endfunction

  function automatic void present(int port);
    logic [579:0] line;
    line = next_beat(port);
    rx_tdata[port] <= line[511:0];
    rx_tkeep[port] <= line[575:512];
    rx_tlast[port] <= line[576];
    rx_tuser[port] <= line[577];
    rx_tvalid[port] <= 1'b1;
  endfunction

  function automatic void first_beat_taken(int port);
    frames_started[port]++;
    if (armed && !port_enable[port] && !(apb_busy && apb_request_write && apb_request_address == REG_CTRL
                                         && apb_request_data[port]) && $realtime > port_disable_time[port] + 8 * MAC_PERIOD)
      fail($sformatf("rx%0d took a frame while its enable was 0", port));
    if (send_pacing[port] == PACE_LINE_RATE) begin
      line_offered++;
      if ($realtime - scheduled[port] > MAC_BUFFER_NS) begin
        line_lost++;
        line_next[port] = scheduled[port] + 2 * slot[port];
      end else
        line_next[port] = scheduled[port] + slot[port];
    end
  endfunction

  always @(posedge mac_clk) begin
    for (int port = 0; port < 2; port++) begin
      bit taken;
      logic [579:0] line;
      taken = rx_tvalid[port] && rx_tready[port] && rst_mac_n && in_frame[port];
      if (!rst_mac_n) begin
        if (in_frame[port]) begin
          frames_cut[port]++;
          while (beat_index[port] < BEATS && !beat_line(port, beat_index[port])[576])
            beat_index[port]++;
          beat_index[port]++;
          next_frame(port);
        end
        rx_tvalid[port] <= 1'b0;
        continue;
      end
      if (rx_tvalid[port] && !taken && in_frame[port])
        continue;
      if (taken) begin
        line = beat_line(port, beat_index[port]);
        if (frame_start[port])
          first_beat_taken(port);
        beat_index[port]++;
        if (line[576])
          next_frame(port);
      end
      if (idle_cycles[port] > 0)
        idle_cycles[port]--;
      if (in_frame[port]) begin
        if (send_pacing[port] == PACE_RANDOM && sender_draw(port) % 4 == 0)
          rx_tvalid[port] <= 1'b0;
        else
          present(port);
      end else if (frame_due(port))
        present(port);
      else
        rx_tvalid[port] <= 1'b0;
    end
  end

  initial begin
    for (int port = 0; port < 2; port++) begin
      rx_tdata[port] = '0;
      rx_tkeep[port] = '0;
      rx_tlast[port] = 1'b0;
      rx_tuser[port] = 1'b0;
      rx_tvalid[port] = 1'b0;
      send_busy[port] = 1'b0;
      port_position[port] = 0;
      sent_frames[port] = 0;
      sent_rounds[port] = 0;
      beat_index[port] = 0;
      in_frame[port] = 1'b0;
      frame_start[port] = 1'b1;
      idle_cycles[port] = 0;
      scheduled[port] = 0.0;
      slot[port] = 0.0;
      line_next[port] = 0.0;
      frames_started[port] = 0;
      frames_cut[port] = 0;
      sender_random[port] = 32'h1234_5678 + port;
      beat_count[port] = 0;
    end
  end

  // rx ports take nothing while the logic behind them is in reset
  int mac_edges_since_rise = 0;

  always @(posedge mac_clk) begin
    if (rst_mac_n)
      mac_edges_since_rise++;
    else
      mac_edges_since_rise = 0;
    if (armed) begin
      for (int port = 0; port < 2; port++) begin
        if (rx_tready[port] && !rst_mac_n && $realtime > mac_fall + 5 * MAC_PERIOD)
          fail($sformatf("rx%0d_tready high while rst_mac_n is low", port));
        if (rx_tready[port] && mac_edges_since_rise == 1)
          fail($sformatf("rx%0d_tready high in the first cycle after rst_mac_n rose", port));
        if (rx_tready[port] && !rst_core_n && $realtime > core_fall + 6 * MAC_PERIOD)
          fail($sformatf("rx%0d_tready high while rst_core_n is low", port));
        if (rx_tready[port] && rst_core_n && $realtime < core_rise + MAC_PERIOD)
          fail($sformatf("rx%0d_tready high in the first cycle after rst_core_n rose", port));
      end
    end
  end

  // frame latency
  // Each frame's last beat taken at rx is paired with the W beat that writes the repacked last
  // pixel group of its last row. Rows of one port are written in frame order, so only the oldest
  // waiting frame of each port can match. In the runs that measure, every frame that passes these
  // checks has a flow and lies within its tile, so a frame left waiting is a write that never came.
  localparam real LATENCY_FULL_NS = 70.0;
  localparam real LATENCY_LITE_NS = 95.0;

  bit [1:0] latency_ports = 2'b00;
  real latency_bound = 0.0;
  bit [7:0] received [2][$];
  bit received_line_rate [2];
  real waiting_taken [2][$];
  bit [39:0] waiting_group [2][$];
  bit waiting_bounded [2][$];
  real latency_worst [2][2];
  int latency_frames [2][2];

  // payload checks of the verdict table, all but the flow lookup
  function automatic int last_group_end(int port, bit error);
    int size;
    int rows;
    int payload;
    int ip_length;
    int udp_length;
    size = received[port].size();
    if (error || size < 62)
      return -1;
    if ({received[port][12], received[port][13]} != 16'h0800 || received[port][14] != 8'h45)
      return -1;
    if ((received[port][20] & 8'h3F) != 8'h00 || received[port][21] != 8'h00 || received[port][23] != 8'd17)
      return -1;
    if (received[port][42] != 8'h80)
      return -1;
    rows = 0;
    payload = 0;
    for (int row = 0; row < 3; row++) begin
      int offset;
      int length;
      offset = 56 + 6 * row;
      if (offset + 6 > size)
        return -1;
      length = int'({received[port][offset], received[port][offset + 1]});
      if (length == 0 || length % 5 != 0)
        return -1;
      payload += length;
      rows++;
      if (!received[port][offset + 4][7])
        break;
      if (row == 2)
        return -1;
    end
    ip_length = int'({received[port][16], received[port][17]});
    udp_length = int'({received[port][38], received[port][39]});
    if (ip_length != 20 + udp_length || udp_length != 22 + 6 * rows + payload || size < 14 + ip_length)
      return -1;
    return 56 + 6 * rows + payload;
  endfunction

  function automatic void frame_taken(int port, bit error);
    int last_end;
    bit [39:0] value;
    last_end = last_group_end(port, error);
    if (last_end < 0)
      return;
    for (int index = 0; index < 5; index++)
      value[39 - 8 * index -: 8] = received[port][last_end - 5 + index];
    waiting_taken[port].push_back($realtime);
    waiting_group[port].push_back({value[9:0], value[19:10], value[29:20], value[39:30]});
    waiting_bounded[port].push_back(latency_bound > 0.0 && received_line_rate[port]);
  endfunction

  always @(posedge mac_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!latency_ports[port] || !rst_mac_n || !rx_tvalid[port] || !rx_tready[port])
        continue;
      if (received[port].size() == 0)
        received_line_rate[port] = send_pacing[port] == PACE_LINE_RATE;
      for (int lane = 0; lane < 64; lane++)
        if (rx_tkeep[port][lane])
          received[port].push_back(rx_tdata[port][8 * lane +: 8]);
      if (rx_tlast[port]) begin
        frame_taken(port, rx_tuser[port]);
        received[port].delete();
      end
    end
  end

  // called on the last beat of a burst, after its bytes are stored
  function automatic void latency_write(bit [31:0] beat_address, bit [31:0] strobe);
    bit [31:0] last_byte;
    bit [39:0] written;
    int port;
    int bounded;
    real latency;
    last_byte = beat_address;
    for (int lane = 0; lane < 32; lane++)
      if (strobe[lane])
        last_byte = beat_address + lane;
    for (int index = 0; index < 5; index++) begin
      if (!memory.exists(last_byte - 4 + index))
        return;
      written[8 * index +: 8] = memory[last_byte - 4 + index];
    end
    port = -1;
    for (int candidate = 0; candidate < 2; candidate++)
      if (waiting_group[candidate].size() > 0 && waiting_group[candidate][0] == written
          && (port < 0 || waiting_taken[candidate][0] < waiting_taken[port][0]))
        port = candidate;
    if (port < 0)
      return;
    latency = $realtime - waiting_taken[port][0];
    bounded = waiting_bounded[port][0];
    if (bounded && latency > latency_bound)
      fail($sformatf("rx%0d frame taken at %0.3f ns had its last byte written %0.1f ns later, bound %0.0f ns",
                     port, waiting_taken[port][0], latency, latency_bound));
    if (latency > latency_worst[port][bounded])
      latency_worst[port][bounded] = latency;
    latency_frames[port][bounded]++;
    void'(waiting_taken[port].pop_front());
    void'(waiting_group[port].pop_front());
    void'(waiting_bounded[port].pop_front());
  endfunction

  function automatic void latency_report();
    string unbounded;
    unbounded = latency_bound > 0.0 ? "sent back to back" : "under back-pressure";
    for (int port = 0; port < 2; port++) begin
      if (!latency_ports[port])
        continue;
      if (waiting_taken[port].size() > 0)
        fail($sformatf("%0d frames taken at rx%0d never had their last byte written, the first taken at %0.3f ns",
                       waiting_taken[port].size(), port, waiting_taken[port][0]));
      if (latency_frames[port][1] == 0 && (latency_bound > 0.0 || latency_frames[port][0] == 0))
        fail($sformatf("no frame taken at rx%0d was measured%s", port, latency_bound > 0.0 ? " at line rate" : ""));
      if (latency_frames[port][1] > 0)
        $display("LATENCY rx%0d worst %0.1f ns bound %0.0f ns (%0d frames at line rate)", port,
                 latency_worst[port][1], latency_bound, latency_frames[port][1]);
      if (latency_frames[port][0] > 0)
        $display("LATENCY rx%0d worst %0.1f ns no bound (%0d frames %s)", port, latency_worst[port][0],
                 latency_frames[port][0], unbounded);
    end
  endfunction

  initial begin
    for (int port = 0; port < 2; port++) begin
      received_line_rate[port] = 1'b0;
      for (int bounded = 0; bounded < 2; bounded++) begin
        latency_worst[port][bounded] = 0.0;
        latency_frames[port][bounded] = 0;
      end
    end
  end

  // AXI4 write slave

  bit [7:0] aw_stall = 8'd0;
  bit [7:0] w_stall = 8'd0;
  bit [7:0] error_chance = 8'd0;
  bit [7:0] response_delay = 8'd0;
  bit [31:0] slave_random = 32'h9E37_79B9;
  bit axi_hold = 1'b0;
  bit trap_armed = 1'b0;
  bit trap_fired = 1'b0;
  int trap_length = 0;
  int axi_error_count = 0;

  bit [31:0] aw_queue_address [$];
  bit [7:0] aw_queue_length [$];
  real aw_queue_issued [$];
  real response_due [$];
  bit [1:0] response_code [$];

  bit burst_active = 1'b0;
  bit [31:0] burst_address = 32'h0;
  int burst_length = 0;
  int burst_beat = 0;
  real burst_issued = 0.0;
  bit [31:0] burst_strobes [16];
  bit burst_empty_seen = 1'b0;

  real awvalid_rise = 0.0;
  real w_presented = 0.0;
  bit previous_awvalid = 1'b0;
  bit previous_awready = 1'b0;
  bit [44:0] previous_aw = '0;
  bit previous_wvalid = 1'b0;
  bit previous_wready = 1'b0;
  bit [288:0] previous_w = '0;
  int fab_edges_since_rise = 0;
  int quiet_cycles = 0;

  // time of the n-th write of a byte
  bit [31:0] watch_slot_address [4];
  int watch_wanted [4];
  int watch_count [4];
  real watch_time [4];
  bit [3:0] watch_used = 4'h0;

  function automatic bit byte_allowed(bit [31:0] address, bit [7:0] value, bit [63:0] sets);
    bit [63:0] present;
    present = expected_sets.exists(address) ? expected_sets[address] & sets : 64'h0;
    for (int set = 0; set < 64; set++)
      if (present[set] && set_value[{set[7:0], address}] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void store_byte(bit [31:0] address, bit [7:0] value);
    memory[address] = value;
    for (int slot = 0; slot < 4; slot++) begin
      if (watch_used[slot] && address == watch_slot_address[slot]) begin
        watch_count[slot]++;
        if (watch_count[slot] == watch_wanted[slot])
          watch_time[slot] = $realtime;
      end
    end
    if (!byte_allowed(address, value, allowed_sets)) begin
      if (expected_sets.exists(address) && (expected_sets[address] & allowed_sets) != 0) begin
        bit [63:0] present;
        bit [7:0] wanted;
        present = expected_sets[address] & allowed_sets;
        wanted = 8'h00;
        for (int set = 63; set >= 0; set--)
          if (present[set])
            wanted = set_value[{set[7:0], address}];
        fail($sformatf("frame store byte 0x%08h written 0x%02h, expected 0x%02h", address, value, wanted));
      end else
        fail($sformatf("write to frame store byte 0x%08h (0x%02h) that no frame should write", address, value));
    end
  endfunction

  // the core reset fell after this burst's AW was issued, so its unsent beats may be empty
  function automatic bit burst_cut_by_core(real issued);
    return issued <= core_fall + 10 * FAB_PERIOD && core_fall < $realtime;
  endfunction

  function automatic void burst_complete();
    bit [103:0] key;
    int index;
    int chosen;
    int most;
    key = {burst_address, burst_length[7:0], burst_strobes[0], burst_strobes[burst_length]};
    if (burst_empty_seen) begin
      chosen = -1;
      index = burst_by_address.exists(key[103:64]) ? burst_by_address[key[103:64]] : -1;
      while (index >= 0 && chosen < 0) begin
        if (allowed_sets[line_set(index) % 64]) begin
          bit [103:0] candidate;
          bit fits;
          candidate = line_key(index);
          fits = 1'b1;
          for (int beat = 0; beat <= burst_length; beat++) begin
            bit [31:0] pattern;
            pattern = beat == 0 ? candidate[63:32] : (beat == burst_length ? candidate[31:0] : 32'hFFFF_FFFF);
            if (burst_strobes[beat] != 0 && burst_strobes[beat] != pattern)
              fits = 1'b0;
          end
          if (fits)
            chosen = index;
        end
        index = burst_same_address[index];
      end
      if (chosen < 0)
        fail($sformatf("burst at 0x%08h, %0d beats, cut by a core reset, matches no expected row", burst_address, burst_length + 1));
      return;
    end
    chosen = -1;
    most = 0;
    index = burst_by_key.exists(key) ? burst_by_key[key] : -1;
    while (index >= 0) begin
      if (allowed_sets[line_set(index) % 64]) begin
        if (chosen < 0)
          chosen = index;
        if (line_repeats(index) > most)
          most = line_repeats(index);
      end
      index = burst_same_key[index];
    end
    if (chosen < 0) begin
      fail($sformatf("unexpected burst: awaddr 0x%08h awlen %0d first strobe 0x%08h last strobe 0x%08h",
                     burst_address, burst_length, burst_strobes[0], burst_strobes[burst_length]));
      return;
    end
    if (!burst_seen.exists(key))
      burst_seen[key] = 0;
    if (burst_seen[key] >= most)
      fail($sformatf("burst at 0x%08h seen more often than the %0d times expected", burst_address, most));
    if (line_predecessor(chosen) != 0) begin
      bit [103:0] earlier;
      earlier = line_key(line_predecessor(chosen) - 1);
      if (!burst_seen.exists(earlier) || burst_seen[earlier] <= burst_seen[key])
        fail($sformatf("burst at 0x%08h came before the burst at 0x%08h of the same row", burst_address, earlier[103:72]));
    end
    burst_seen[key]++;
  endfunction

  always @(posedge fab_clk) begin
    bit aw_taken;
    bit [31:0] draw;
    if (rst_fab_n)
      fab_edges_since_rise++;
    else
      fab_edges_since_rise = 0;

    if (!rst_fab_n || !armed) begin
      axi_awready <= armed ? 1'b0 : xorshift(slave_random) % 2 == 0;
      axi_wready <= armed ? 1'b0 : xorshift(slave_random) % 2 == 0;
      axi_bvalid <= 1'b0;
      if (armed && $realtime > fab_fall + 5 * FAB_PERIOD && (axi_awvalid || axi_wvalid))
        fail("AWVALID or WVALID high while rst_fab_n is low");
      if (armed && $realtime > fab_fall + 5 * FAB_PERIOD && axi_bready)
        fail("BREADY high while rst_fab_n is low");
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
      quiet_cycles = 0;
    end else begin
      if (fab_edges_since_rise == 1 && (axi_awvalid || axi_wvalid))
        fail("AWVALID or WVALID high in the first cycle after rst_fab_n rose");
      if (fab_edges_since_rise > 8 && !axi_bready)
        fail("BREADY low while the fabric side is out of reset");

      // valid stays up and stable until its handshake
      if (previous_awvalid && !previous_awready && fab_edges_since_rise > 1) begin
        if (!axi_awvalid)
          fail("AWVALID dropped before AWREADY");
        else if ({axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != previous_aw)
          fail("AW channel changed while waiting for AWREADY");
      end
      if (previous_wvalid && !previous_wready && fab_edges_since_rise > 1) begin
        if (!axi_wvalid)
          fail("WVALID dropped before WREADY");
        else if ({axi_wdata, axi_wstrb, axi_wlast} != previous_w)
          fail("W channel changed while waiting for WREADY");
      end
      if (axi_wvalid && (!previous_wvalid || previous_wready))
        w_presented = $realtime;
      if (axi_awvalid && !previous_awvalid) begin
        awvalid_rise = $realtime;
        if (!rst_core_n && $realtime > core_fall + 10 * FAB_PERIOD)
          fail("new AW issued while rst_core_n is low");
      end

      // address channel
      aw_taken = axi_awvalid && axi_awready;
      if (aw_taken) begin
        if (axi_awsize != 3'd5)
          fail($sformatf("awsize %0d", axi_awsize));
        if (axi_awburst != 2'b01)
          fail($sformatf("awburst %0d", axi_awburst));
        if (axi_awaddr[4:0] != 5'd0)
          fail($sformatf("awaddr 0x%08h not 32-byte aligned", axi_awaddr));
        if (axi_awlen > 8'd15)
          fail($sformatf("awlen %0d over 15", axi_awlen));
        if (int'(axi_awaddr[11:0]) + (int'(axi_awlen) + 1) * 32 > 4096)
          fail($sformatf("burst at 0x%08h of %0d beats crosses a 4 KiB boundary", axi_awaddr, axi_awlen + 1));
        aw_queue_address.push_back(axi_awaddr);
        aw_queue_length.push_back(axi_awlen);
        aw_queue_issued.push_back(awvalid_rise);
        if (measure_armed && measure_start >= 0.0) begin
          measured_latency = int'(($realtime - measure_start) / FAB_PERIOD);
          measure_armed = 1'b0;
          $display("latency from frame to AW: %0d fab_clk cycles", measured_latency);
        end
      end

      // write channel
      // WREADY does not wait for the address, so a W beat taken ahead of its AW handshake shows.
      if (axi_wvalid && axi_wready) begin
        if (!burst_active) begin
          if (aw_queue_address.size() == 0) begin
            fail("W beat handshake before the AW handshake of its burst");
          end else begin
            burst_active = 1'b1;
            burst_address = aw_queue_address.pop_front();
            burst_length = int'(aw_queue_length.pop_front());
            burst_issued = aw_queue_issued.pop_front();
            burst_beat = 0;
            burst_empty_seen = 1'b0;
          end
        end
        if (burst_active) begin
          bit [31:0] beat_address;
          beat_address = burst_address + 32 * burst_beat;
          burst_strobes[burst_beat] = axi_wstrb;
          if (axi_wlast != (burst_beat == burst_length))
            fail($sformatf("wlast %0d on beat %0d of a burst of %0d beats at 0x%08h",
                           axi_wlast, burst_beat, burst_length + 1, burst_address));
          if (axi_wstrb == 32'h0) begin
            if (!burst_cut_by_core(burst_issued))
              fail($sformatf("empty beat %0d in the burst at 0x%08h, which no core reset cut", burst_beat, burst_address));
            if (axi_wdata != 256'h0)
              fail("empty beat carries data");
            burst_empty_seen = 1'b1;
          end else begin
            if (burst_empty_seen)
              fail($sformatf("data beat after an empty beat in the burst at 0x%08h", burst_address));
            if (burst_cut_by_core(burst_issued) && w_presented > core_fall + 10 * FAB_PERIOD)
              fail($sformatf("beat %0d of the burst at 0x%08h carries data though it was presented after the core reset",
                             burst_beat, burst_address));
            if (burst_beat > 0 && burst_beat < burst_length && axi_wstrb != 32'hFFFF_FFFF)
              fail($sformatf("inner beat %0d of the burst at 0x%08h has strobe 0x%08h", burst_beat, burst_address, axi_wstrb));
            for (int lane = 0; lane < 32; lane++)
              if (axi_wstrb[lane])
                store_byte(beat_address + lane, axi_wdata[8 * lane +: 8]);
          end
          if (trap_armed && burst_beat == 0 && burst_length >= trap_length)
            trap_fired = 1'b1;
          if (axi_wlast || burst_beat == burst_length) begin
            if (latency_ports != 2'b00 && axi_wstrb != 32'h0)
              latency_write(beat_address, axi_wstrb);
            burst_complete();
            burst_active = 1'b0;
            draw = xorshift(slave_random);
            response_due.push_back($realtime + FAB_PERIOD * (response_delay == 0 ? 0 : draw % response_delay));
            draw = xorshift(slave_random);
            response_code.push_back(draw[7:0] < error_chance ? 2'(1 + int'(draw[9:8]) % 3) : 2'b00);
          end else
            burst_beat++;
        end
      end

      // response channel
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00)
          axi_error_count++;
        void'(response_due.pop_front());
        void'(response_code.pop_front());
      end
      if (response_due.size() > 0 && response_due[0] <= $realtime && !(axi_bvalid && !axi_bready)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= response_code[0];
      end else if (!(axi_bvalid && !axi_bready))
        axi_bvalid <= 1'b0;

      // ready for the next cycle
      draw = xorshift(slave_random);
      axi_awready <= !axi_hold && draw[7:0] >= aw_stall;
      axi_wready <= !axi_hold && !trap_fired && draw[15:8] >= w_stall;

      previous_awvalid = axi_awvalid;
      previous_awready = axi_awready;
      previous_aw = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      previous_wvalid = axi_wvalid;
      previous_wready = axi_wready;
      previous_w = {axi_wdata, axi_wstrb, axi_wlast};
      if (axi_awvalid || axi_wvalid || burst_active || aw_queue_address.size() > 0 || response_due.size() > 0)
        quiet_cycles = 0;
      else
        quiet_cycles++;
    end
  end

  task automatic slave_reset();
    aw_queue_address.delete();
    aw_queue_length.delete();
    aw_queue_issued.delete();
    response_due.delete();
    response_code.delete();
    burst_active = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
  endtask

  // resets

  task automatic pulse(int domain, real delay, real length);
    #(delay);
    case (domain)
      0: begin
        rst_core_n = 1'b0;
        core_fall = $realtime;
        for (int port = 0; port < 2; port++)
          if (port_enable[port])
            port_disable_time[port] = $realtime;
        port_enable = 2'b00;
      end
      1: begin
        rst_mac_n = 1'b0;
        mac_fall = $realtime;
        rx_tvalid[0] = 1'b0;
        rx_tvalid[1] = 1'b0;
      end
      2: begin
        rst_fab_n = 1'b0;
        fab_fall = $realtime;
        slave_reset();
      end
      default: begin
        rst_apb_n = 1'b0;
        apb_abandon = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    endcase
    #(length);
    case (domain)
      0: begin
        rst_core_n = 1'b1;
        core_rise = $realtime;
      end
      1: begin
        rst_mac_n = 1'b1;
        for (int port = 0; port < 2; port++) begin
          if (!in_frame[port] && frame_due(port)) begin
            logic [579:0] line;
            line = next_beat(port);
            rx_tdata[port] = line[511:0];
            rx_tkeep[port] = line[575:512];
            rx_tlast[port] = line[576];
            rx_tuser[port] = line[577];
            rx_tvalid[port] = 1'b1;
          end
        end
      end
      2: begin
        rst_fab_n = 1'b1;
      end
      default: begin
        rst_apb_n = 1'b1;
        apb_rise = $realtime;
      end
    endcase
    resets_active--;
  endtask

  task automatic apply_resets(bit [3:0] mask, real core_ns, bit [31:0] cycles, bit same_end, bit background,
                              bit probe, bit [11:0] probe_address);
    real length [4];
    real longest;
    // off the clock edges, so that no edge sees a reset pin change in a race
    #0.137;
    length[0] = core_ns;
    length[1] = cycles[7:0] * MAC_PERIOD;
    length[2] = cycles[15:8] * FAB_PERIOD;
    length[3] = cycles[23:16] * APB_PERIOD;
    longest = 0.0;
    for (int domain = 0; domain < 4; domain++)
      if (mask[domain] && length[domain] > longest)
        longest = length[domain];
    for (int domain = 0; domain < 4; domain++)
      if (mask[domain])
        resets_active++;
    for (int domain = 0; domain < 4; domain++) begin
      if (mask[domain]) begin
        automatic int chosen = domain;
        automatic real delay = same_end ? longest - length[domain] : 0.0;
        automatic real width = length[domain];
        fork
          pulse(chosen, delay, width);
        join_none
      end
    end
    #0;
    if (background && !probe)
      return;
    #(longest);
    wait (resets_active == 0);
    if (probe)
      fork
        apb_transfer(1'b0, probe_address, 32'h0, 1'b1);
      join_none
    #0;
  endtask

  // checks that read registers

  localparam int COUNTERS = 14;
  bit [11:0] counter_address [COUNTERS] = '{12'h100, 12'h104, 12'h108, 12'h10C, 12'h110,
                                           12'h120, 12'h124, 12'h128, 12'h12C, 12'h130,
                                           12'h140, 12'h144, 12'h148, 12'h14C};
  bit [31:0] snapshot_value [bit [11:0]];
  int snapshot_started [2];
  int snapshot_axi_errors = 0;

  task automatic take_snapshot();
    bit [31:0] data;
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(counter_address[index], data);
      snapshot_value[counter_address[index]] = data;
    end
    snapshot_started[0] = frames_started[0];
    snapshot_started[1] = frames_started[1];
    snapshot_axi_errors = axi_error_count;
  endtask

  task automatic counter_delta(input bit [11:0] address, output bit [31:0] delta);
    bit [31:0] data;
    apb_read(address, data);
    delta = data - (snapshot_value.exists(address) ? snapshot_value[address] : 32'h0);
  endtask

  task automatic check_account();
    bit [31:0] delta [COUNTERS];
    bit [31:0] seen;
    bit [31:0] settled;
    for (int index = 0; index < COUNTERS; index++)
      counter_delta(counter_address[index], delta[index]);
    seen = delta[0] + delta[5];
    settled = delta[1] + delta[2] + delta[3] + delta[4] + delta[6] + delta[7] + delta[8] + delta[9] + delta[10];
    if (seen != settled)
      fail($sformatf("%0d frames seen by the parsers but %0d dropped or accepted", seen, settled));
    for (int port = 0; port < 2; port++)
      if (delta[5 * port] > frames_started[port] - snapshot_started[port])
        fail($sformatf("port %0d counted %0d frames, only %0d were started", port, delta[5 * port],
                       frames_started[port] - snapshot_started[port]));
  endtask

  task automatic check_memory_set(int set);
    int missing;
    missing = 0;
    for (int index = 0; index < memory_line_count; index++) begin
      bit [7:0] line_set_number;
      bit [31:0] address;
      bit [31:0] mask;
      bit [255:0] data;
      {line_set_number, address, mask, data} = memory_lines[index];
      if (line_set_number != set[7:0])
        continue;
      for (int lane = 0; lane < 32; lane++) begin
        if (mask[lane]) begin
          bit [31:0] byte_address;
          byte_address = address + lane;
          if (!memory.exists(byte_address) || memory[byte_address] != data[8 * lane +: 8]) begin
            missing++;
            if (missing <= 3)
              fail($sformatf("frame store byte 0x%08h holds %s, expected 0x%02h", byte_address,
                             memory.exists(byte_address) ? $sformatf("0x%02h", memory[byte_address]) : "nothing",
                             data[8 * lane +: 8]));
          end
        end
      end
    end
    if (missing > 3)
      fail($sformatf("%0d frame store bytes of set %0d missing or wrong", missing, set));
  endtask

  task automatic check_burst_set(int set);
    int wrong;
    wrong = 0;
    for (int index = 0; index < burst_line_count; index++) begin
      bit [103:0] key;
      int seen;
      if (line_set(index) != set[7:0])
        continue;
      key = line_key(index);
      seen = burst_seen.exists(key) ? burst_seen[key] : 0;
      if (seen != line_repeats(index)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("burst at 0x%08h awlen %0d seen %0d times, expected %0d", key[103:72], key[71:64],
                         seen, line_repeats(index)));
      end
    end
    if (wrong > 3)
      fail($sformatf("%0d bursts of set %0d seen a wrong number of times", wrong, set));
  endtask

  task automatic check_only(bit [63:0] sets);
    int wrong;
    wrong = 0;
    foreach (memory[address]) begin
      if (!byte_allowed(address, memory[address], sets)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("frame store byte 0x%08h holds 0x%02h, which the selected outcome does not write",
                         address, memory[address]));
      end
    end
  endtask

  task automatic wait_quiet(int cycles, int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    apb_poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, timeout_us);
    while (quiet_cycles < cycles && $realtime < limit)
      @(posedge fab_clk);
    if (quiet_cycles < cycles)
      fail("AXI traffic did not stop");
    apb_poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, timeout_us);
  endtask

  task automatic random_traffic(real duration);
    real stop;
    bit [31:0] state;
    state = 32'h2545_F491;
    stop = $realtime + duration;
    while ($realtime < stop) begin
      @(negedge mac_clk);
      for (int port = 0; port < 2; port++) begin
        rx_tvalid[port] = xorshift(state) % 2 == 0;
        rx_tdata[port] = {16{xorshift(state)}};
        rx_tkeep[port] = {xorshift(state), xorshift(state)};
        rx_tlast[port] = xorshift(state) % 3 == 0;
        rx_tuser[port] = xorshift(state) % 5 == 0;
      end
    end
    for (int port = 0; port < 2; port++) begin
      rx_tvalid[port] = 1'b0;
      rx_tlast[port] = 1'b0;
      rx_tuser[port] = 1'b0;
    end
  endtask

  task automatic wait_edges(int clock, int count);
    for (int index = 0; index < count; index++) begin
      case (clock)
        0: @(posedge core_pll_clk);
        1: @(posedge serdes_clk);
        2: @(posedge mac_clk);
        3: @(posedge fab_clk);
        default: @(posedge apb_clk);
      endcase
    end
  endtask

  // command interpreter

  int variant = -1;
  bit finished_error = 1'b0;
  bit verbose = 1'b0;
  real watchdog_ns = 0.0;

  task automatic run_commands();
    bit [31:0] data;
    bit [31:0] delta;
    for (int pc = 2; pc < command_count && error_count < MAX_ERRORS; pc++) begin
      bit [7:0] op;
      bit [23:0] x;
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] c;
      {op, x, a, b, c} = commands[pc];
      if (x[23] && variant != int'(x[15:8]))
        continue;
      if (verbose)
        $display("%0.3f ns: command %0d: %02h %06h %08h %08h %08h", $realtime, pc, op, x, a, b, c);
      case (op)
        OP_END: break;
        OP_PHASE: phase = int'(a);
        OP_POWER: begin
          if (a == 0) begin
            core_fall = $realtime;
            mac_fall = $realtime;
            fab_fall = $realtime;
            #(b / 1000.0);
            rst_core_n = 1'b1;
            rst_mac_n = 1'b1;
            rst_fab_n = 1'b1;
            rst_apb_n = 1'b1;
            core_rise = $realtime;
            apb_rise = $realtime;
          end else begin
            armed = 1'b0;
            rst_core_n = 1'b1;
            rst_mac_n = 1'b1;
            rst_fab_n = 1'b1;
            rst_apb_n = 1'b1;
          end
        end
        OP_ARM: begin
          slave_reset();
          armed = a[0];
        end
        OP_RANDOM_TRAFFIC: random_traffic(a / 1000.0);
        OP_APB_WRITE: begin
          apb_write(a[11:0], b);
          if (apb_result_error)
            fail($sformatf("write to 0x%03h ended with PSLVERR", a[11:0]));
        end
        OP_APB_READ: begin
          apb_read(a[11:0], data);
          if (x[0] && (data & c) == 0)
            fail($sformatf("register 0x%03h reads 0, expected it to count", a[11:0]));
          if (!x[0] && (data & c) != (b & c))
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", a[11:0], data, b, c));
        end
        OP_APB_READ_EITHER: begin
          apb_read(a[11:0], data);
          if (x[0] && finished_error && data != b)
            fail($sformatf("register 0x%03h reads 0x%08h after a write that ended with PSLVERR, expected 0x%08h",
                           a[11:0], data, b));
          else if (data != b && data != c)
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h or 0x%08h", a[11:0], data, b, c));
        end
        OP_APB_POLL: apb_poll(a[11:0], b, c, int'(x[15:0]));
        OP_APB_START: fork
          apb_transfer(x[0], a[11:0], b, 1'b0);
        join_none
        OP_APB_FINISH: begin
          #0;
          wait (!apb_busy);
          finished_error = apb_result_error && !apb_result_abandoned;
          if (apb_result_abandoned) begin
            if (!x[2])
              fail("APB access abandoned");
          end else if (!apb_result_error) begin
            if (x[1])
              fail("APB access ended without the PSLVERR it should have had");
            if (!apb_result_write && (apb_result_data & (c == 0 ? 32'hFFFF_FFFF : c)) != (b & (c == 0 ? 32'hFFFF_FFFF : c)))
              fail($sformatf("APB read returned 0x%08h, expected 0x%08h", apb_result_data, b));
          end
        end
        OP_WAIT: #(a / 1000.0);
        OP_WAIT_EDGE: wait_edges(int'(x[7:0]), int'(signed'(a)) + (b[0] ? measured_latency : 0));
        OP_SEND: begin
          for (int port = 0; port < 2; port++) begin
            int count;
            count = port == 0 ? int'(a) : int'(b);
            if (count > 0) begin
              wait (!send_busy[port]);
              send_first[port] = port_position[port];
              send_frames[port] = count;
              send_repeat[port] = int'(c);
              send_pacing[port] = int'(x[3:0]);
              sent_frames[port] = 0;
              sent_rounds[port] = 0;
              beat_index[port] = port_position[port];
              in_frame[port] = 1'b0;
              idle_cycles[port] = 0;
              if (line_next[port] < $realtime)
                line_next[port] = $realtime;
              scheduled[port] = line_next[port];
              port_position[port] = skip_frames(port, port_position[port], count);
              send_busy[port] = 1'b1;
            end
          end
          if (!x[4]) begin
            if (a > 0)
              wait (!send_busy[0]);
            if (b > 0)
              wait (!send_busy[1]);
          end
        end
        OP_SEND_WAIT: begin
          if (x[0])
            wait (!send_busy[0]);
          if (x[1])
            wait (!send_busy[1]);
        end
        OP_QUIET: wait_quiet(int'(a), int'(x[15:0]));
        OP_RESET: apply_resets(x[3:0], a / 1000.0, b, x[5], x[4], x[6], c[11:0]);
        OP_RESET_WAIT: begin
          #0;
          wait (resets_active == 0);
        end
        OP_AXI_MODE: begin
          aw_stall = a[7:0];
          w_stall = a[15:8];
          error_chance = a[23:16];
          response_delay = a[31:24];
          slave_random = b | 32'h1;
        end
        OP_AXI_HOLD: axi_hold = a[0];
        OP_TRAP: begin
          if (!x[0]) begin
            trap_length = int'(a);
            trap_fired = 1'b0;
            trap_armed = 1'b1;
          end else begin
            real limit;
            limit = $realtime + b * 1000.0;
            while (!trap_fired && $realtime < limit)
              @(posedge fab_clk);
            if (!trap_fired)
              fail($sformatf("no burst of %0d beats or more came to trap", trap_length + 1));
          end
        end
        OP_TRAP_RELEASE: begin
          trap_armed = 1'b0;
          trap_fired = 1'b0;
        end
        OP_EXPECT: allowed_sets = {b, a};
        OP_CHECK_MEMORY: check_memory_set(int'(x[7:0]));
        OP_CHECK_BURSTS: check_burst_set(int'(x[7:0]));
        OP_CHECK_ONLY: check_only({b, a});
        OP_SNAPSHOT: take_snapshot();
        OP_DELTA: begin
          counter_delta(a[11:0], delta);
          if (x[0] && delta > b)
            fail($sformatf("counter 0x%03h moved by %0d, at most %0d expected", a[11:0], delta, b));
          if (!x[0] && delta != b)
            fail($sformatf("counter 0x%03h moved by %0d, expected %0d", a[11:0], delta, b));
        end
        OP_ACCOUNT: check_account();
        OP_AXI_ERRORS: begin
          if (a[0]) begin
            counter_delta(REG_AXI_ERRORS, delta);
            if (delta != axi_error_count - snapshot_axi_errors)
              fail($sformatf("AXI_ERRORS moved by %0d, %0d error responses were given", delta,
                             axi_error_count - snapshot_axi_errors));
          end else begin
            apb_read(REG_AXI_ERRORS, data);
            if (data != axi_error_count)
              fail($sformatf("AXI_ERRORS reads %0d, %0d error responses were given", data, axi_error_count));
          end
        end
        OP_CLOCK: begin
          if (x[7:0] == 0)
            pll_running = a[0];
        end
        OP_PIN: core_clk_sel = a[0];
        OP_VARIANT: begin
          apb_write(REG_FLOW_CMD, {22'h0, 2'd2, 1'b0, a[6:0]});
          apb_poll(REG_STATUS, 32'h0, STATUS_CMD_BUSY, 20);
          apb_read(REG_CTX6, data);
          variant = int'(b) - int'(data);
          if (variant < 0 || variant > int'(c))
            fail($sformatf("flow %0d accepted %0d frames after its geometry command, %0d were sent", a, data, b));
          else
            $display("geometry command applied before frame %0d of %0d", variant, b);
        end
        OP_WATCH: begin
          watch_slot_address[x[1:0]] = a;
          watch_wanted[x[1:0]] = int'(b);
          watch_count[x[1:0]] = 0;
          watch_time[x[1:0]] = -1.0;
          watch_used[x[1:0]] = 1'b1;
        end
        OP_WAIT_MID_FRAME: begin
          real limit;
          limit = $realtime + b * 1000.0;
          while (!(in_frame[x[0]] && !frame_start[x[0]]) && $realtime < limit)
            @(posedge mac_clk);
          if (!(in_frame[x[0]] && !frame_start[x[0]]))
            fail($sformatf("rx%0d never was in the middle of a frame", x[0]));
        end
        OP_MEASURE_LATENCY: begin
          measure_start = -1.0;
          measure_armed = 1'b1;
        end
        OP_FIGURE_LINE: begin
          if (a[0]) begin
            line_offered = 0;
            line_lost = 0;
          end else if (line_offered == 0)
            fail("no frame was offered at line rate");
          else begin
            $display("FIGURE line_rate_pct %0.2f", 100.0 * (line_offered - line_lost) / line_offered);
            if (x[0] && line_lost > 0)
              fail($sformatf("%0d of %0d frames offered at line rate were not taken in time", line_lost, line_offered));
          end
        end
        OP_FIGURE_HEADER: begin
          // the lookup takes the ports in turn, so each port's window holds as many records of the other
          bit [31:0] records;
          real window;
          records = 0;
          for (int index = 0; index < COUNTERS; index++) begin
            if (index == 1 || index == 6 || index == 0 || index == 5 || index > 10)
              continue;
            counter_delta(counter_address[index], delta);
            records += delta;
          end
          if (watch_time[0] < 0.0 || watch_time[1] < 0.0 || watch_time[2] < 0.0 || watch_time[3] < 0.0
              || records % b != 0 || records == 0)
            fail($sformatf("the saturating burst did not reach the frame store as planned (%0d records)", records));
          else begin
            window = ((watch_time[1] - watch_time[0]) + (watch_time[3] - watch_time[2])) / 2.0;
            $display("saturating burst: %0d header records in %0d rounds, %0d rounds timed over %0.1f ns",
                     records, b, a, window);
            $display("FIGURE header_cycles %0.2f", window / pll_period / (a * (records / b)));
            // each end of the window is taken on a fab_clk edge, so it may come late by one period
            if (c != 0 && window > c * pll_period * a * (records / b) + 2 * FAB_PERIOD)
              fail($sformatf("the header path took %0.2f core cycles a record, the limit is %0d",
                             window / pll_period / (a * (records / b)), c));
          end
        end
        OP_HEADER, OP_HEADER_SIZES: ;
        default: fail($sformatf("unknown command 0x%02h at line %0d", op, pc));
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    // latency at line rate with the frame store always ready, and under back-pressure without a bound
    if (test_name == "workload") begin
      latency_ports = 2'b11;
      latency_bound = LATENCY_FULL_NS;
    end else if (test_name == "lite") begin
      latency_ports = 2'b01;
      latency_bound = LATENCY_LITE_NS;
    end else if (test_name == "axi_stress" || test_name == "pool_exhaust")
      latency_ports = 2'b11;

    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", pll_period))
      $display("core_pll_clk period %0.4f ns", pll_period);
    load_vectors();
    if (error_count == 0) begin
      watchdog_ns = commands[0][63:32] * 1000.0;
      $display("test %s: %0d commands, %0d and %0d beats, %0d memory lines, %0d bursts", test_name,
               command_count, beat_count[0], beat_count[1], memory_line_count, burst_line_count);
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: run still going after %0.0f us", watchdog_ns / 1000.0));
        end
        run_commands();
      join_any
    end
    latency_report();
    if (frames_cut[0] + frames_cut[1] > 0)
      $display("frames cut by rst_mac_n: %0d on rx0, %0d on rx1", frames_cut[0], frames_cut[1]);
    if (error_count == 0) begin
      $display("test %s passed at %0.3f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d failures, first: %s", test_name, error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
