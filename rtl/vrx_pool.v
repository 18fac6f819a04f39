module vrx_pool (
  input          clock,
  input          reset_root,
  input          test_mode,

  input          write0_valid,
  output         write0_ready,
  input  [2:0]   write0_bank,
  input  [7:0]   write0_row,
  input  [255:0] write0_data,

  input          write1_valid,
  output         write1_ready,
  input  [2:0]   write1_bank,
  input  [7:0]   write1_row,
  input  [255:0] write1_data,

  input          read_valid,
  output         read_ready,
  input  [2:0]   read_bank,
  input  [7:0]   read_row,
  output         read_data_valid,
  output [255:0] read_data
);

  reg reset;

  always @(posedge clock) begin
    reset <= reset_root;
  end

  // each write request waits in a register here, so that a writer's ready
  // comes from these registers and not from the writer's own request logic
  wire request0_clock;
  wire request1_clock;

  reg         request0_valid;
  reg [2:0]   request0_bank;
  reg [7:0]   request0_row;
  reg [255:0] request0_data;
  reg         request1_valid;
  reg [2:0]   request1_bank;
  reg [7:0]   request1_row;
  reg [255:0] request1_data;

  // arbiter
  reg [15:0] last_grant;

  wire [1:0] last0 = last_grant[2*request0_bank +: 2];
  wire [1:0] last1 = last_grant[2*request1_bank +: 2];
  wire [1:0] last2 = last_grant[2*read_bank +: 2];

  wire want0 = request0_valid & ~reset;
  wire want1 = request1_valid & ~reset;
  wire want2 = read_valid & ~reset;

  wire same01 = want0 & want1 & (request0_bank == request1_bank);
  wire same02 = want0 & want2 & (request0_bank == read_bank);
  wire same12 = want1 & want2 & (request1_bank == read_bank);

  // round robin at each bank, the requestor after the last one granted there wins
  wire grant0 = want0 & ~(same01 & (last0 == 2'd0)) & ~(same02 & (last0 != 2'd2));
  wire grant1 = want1 & ~(same01 & (last1 != 2'd0)) & ~(same12 & (last1 == 2'd1));
  wire grant2 = want2 & ~(same02 & (last2 == 2'd2)) & ~(same12 & (last2 != 2'd1));

  assign write0_ready = ~reset & (~request0_valid | grant0);
  assign write1_ready = ~reset & (~request1_valid | grant1);
  assign read_ready = grant2;

  wire load0 = write0_valid & write0_ready;
  wire load1 = write1_valid & write1_ready;

  vrx_clock_gate u_gate_request0 (
    .clock       (clock),
    .enable      (load0 | reset),
    .test_enable (test_mode),
    .gated_clock (request0_clock)
  );

  vrx_clock_gate u_gate_request1 (
    .clock       (clock),
    .enable      (load1 | reset),
    .test_enable (test_mode),
    .gated_clock (request1_clock)
  );

  always @(posedge request0_clock) begin
    request0_bank <= write0_bank;
    request0_row <= write0_row;
    request0_data <= write0_data;
  end

  always @(posedge request1_clock) begin
    request1_bank <= write1_bank;
    request1_row <= write1_row;
    request1_data <= write1_data;
  end

  // launch registers in the middle of the strip
  wire control_clock;
  wire bus0_clock;
  wire bus1_clock;

  reg [7:0]   launch_valid;
  reg [15:0]  launch_source;
  reg [7:0]   bus0_row;
  reg [255:0] bus0_data;
  reg [7:0]   bus1_row;
  reg [255:0] bus1_data;
  reg [7:0]   bus_read_row;
  reg [4:0]   read_stage;
  reg [3:0]   read_east;

  wire [7:0] read_selected;

  wire control_enable = reset | write0_valid | write1_valid | want0 | want1 | want2 | (|launch_valid) | (|read_stage);

  vrx_clock_gate u_gate_control (
    .clock       (clock),
    .enable      (control_enable),
    .test_enable (test_mode),
    .gated_clock (control_clock)
  );

  vrx_clock_gate u_gate_bus0 (
    .clock       (clock),
    .enable      (grant0 | reset),
    .test_enable (test_mode),
    .gated_clock (bus0_clock)
  );

  vrx_clock_gate u_gate_bus1 (
    .clock       (clock),
    .enable      (grant1 | reset),
    .test_enable (test_mode),
    .gated_clock (bus1_clock)
  );

  wire [7:0] hit0;
  wire [7:0] hit1;
  wire [7:0] hit2;

  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_hit
      assign hit0[index] = grant0 & (request0_bank == index);
      assign hit1[index] = grant1 & (request1_bank == index);
      assign hit2[index] = grant2 & (read_bank == index);
    end
  endgenerate

  integer bank;

  always @(posedge control_clock) begin
    if (reset) begin
      request0_valid <= 1'b0;
      request1_valid <= 1'b0;
      launch_valid <= 8'd0;
      launch_source <= 16'd0;
      last_grant <= {8{2'd2}};
      read_stage <= 5'd0;
    end else begin
      request0_valid <= load0 | (request0_valid & ~grant0);
      request1_valid <= load1 | (request1_valid & ~grant1);
      for (bank = 0; bank < 8; bank = bank + 1) begin
        launch_valid[bank] <= hit0[bank] | hit1[bank] | hit2[bank];
        launch_source[2*bank +: 2] <= {hit2[bank], hit1[bank]};
        if (hit0[bank]) begin
          last_grant[2*bank +: 2] <= 2'd0;
        end else if (hit1[bank]) begin
          last_grant[2*bank +: 2] <= 2'd1;
        end else if (hit2[bank]) begin
          last_grant[2*bank +: 2] <= 2'd2;
        end
      end
      read_stage <= {read_stage[3:0], grant2};
    end
    read_east <= {read_east[2:0], read_bank[2]};
    if (grant2) begin
      bus_read_row <= read_row;
    end
  end

  always @(posedge bus0_clock) begin
    bus0_row <= request0_row;
    bus0_data <= request0_data;
  end

  always @(posedge bus1_clock) begin
    bus1_row <= request1_row;
    bus1_data <= request1_data;
  end

  // banks
  wire [255:0] bank_read_data [0:7];

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bank
      vrx_pool_bank u_bank (
        .clock         (clock),
        .reset         (reset),
        .test_mode     (test_mode),
        .access        (launch_valid[index]),
        .source        (launch_source[2*index +: 2]),
        .write0_row    (bus0_row),
        .write0_data   (bus0_data),
        .write1_row    (bus1_row),
        .write1_data   (bus1_data),
        .read_row      (bus_read_row),
        .read_selected (read_selected[index]),
        .read_data     (bank_read_data[index])
      );
    end
  endgenerate

  // read merge at each end of the strip, then in the middle
  wire west_clock;
  wire east_clock;
  wire merge_clock;

  reg [255:0] west_data;
  reg [255:0] east_data;
  reg [255:0] merged_data;

  vrx_clock_gate u_gate_west (
    .clock       (clock),
    .enable      ((|read_selected[3:0]) | reset),
    .test_enable (test_mode),
    .gated_clock (west_clock)
  );

  vrx_clock_gate u_gate_east (
    .clock       (clock),
    .enable      ((|read_selected[7:4]) | reset),
    .test_enable (test_mode),
    .gated_clock (east_clock)
  );

  vrx_clock_gate u_gate_merge (
    .clock       (clock),
    .enable      (read_stage[3] | reset),
    .test_enable (test_mode),
    .gated_clock (merge_clock)
  );

  always @(posedge west_clock) begin
    west_data <= bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3];
  end

  always @(posedge east_clock) begin
    east_data <= bank_read_data[4] | bank_read_data[5] | bank_read_data[6] | bank_read_data[7];
  end

  // only the end that was read loads, so the other end still holds older data
  always @(posedge merge_clock) begin
    merged_data <= read_east[3] ? east_data : west_data;
  end

  assign read_data_valid = read_stage[4];
  assign read_data = merged_data;

endmodule
