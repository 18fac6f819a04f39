module vrx_tile_master (
  input              clock,
  input              reset,
  input              hold,
  input              clear,
  output             stopped,

  input              fifo_empty,
  output             fifo_pop,
  input      [319:0] fifo_entry,

  output reg [31:0]  axi_awaddr,
  output reg [7:0]   axi_awlen,
  output             axi_awvalid,
  input              axi_awready,
  output reg [255:0] axi_wdata,
  output reg [31:0]  axi_wstrb,
  output reg         axi_wlast,
  output             axi_wvalid,
  input              axi_wready,
  input      [1:0]   axi_bresp,
  input              axi_bvalid,
  output             axi_bready,

  output reg [3:0]   error_gray
);

  // entry at the fifo output
  reg entry_valid;
  reg entry_aw_done;

  wire [255:0] entry_data = fifo_entry[255:0];
  wire [31:0]  entry_strobe = fifo_entry[287:256];
  wire         entry_aw = fifo_entry[288];
  wire [26:0]  entry_address = fifo_entry[315:289];
  wire [3:0]   entry_length = fifo_entry[319:316];

  // one W beat waits here, so the AW of the next burst can go ahead of it
  reg         stage_valid;
  reg [255:0] stage_data;
  reg [31:0]  stage_strobe;
  reg         stage_aw;

  // channel handshakes
  reg aw_valid;
  reg w_valid;
  reg b_ready;

  // at most one burst has its AW issued and no W beat yet
  reg       aw_pending;
  reg [3:0] pending_length;
  reg [3:0] beats_left;
  reg [3:0] error_count;

  wire aw_open = ~aw_valid | axi_awready;
  wire w_open = ~w_valid | axi_wready;
  wire first_ready = aw_pending & aw_open;

  // W beats
  // in a hold, bursts whose AW went out are finished with empty beats
  wire send = ~hold & stage_valid & w_open & (~stage_aw | first_ready);
  wire fill_next = hold & w_open & (beats_left != 4'd0);
  wire fill_first = hold & w_open & (beats_left == 4'd0) & first_ready;
  wire w_load = send | fill_next | fill_first;
  wire first_load = (send & stage_aw) | fill_first;

  // AW and the entry
  wire aw_take = ~hold & entry_valid & entry_aw & ~entry_aw_done & aw_open & (~aw_pending | first_load);
  wire entry_aw_ready = ~entry_aw | entry_aw_done | aw_take;
  wire stage_open = ~stage_valid | send;
  wire entry_leave = ~hold & entry_valid & entry_aw_ready & stage_open;

  assign fifo_pop = ~hold & ~fifo_empty & (~entry_valid | entry_leave);

  assign stopped = ~aw_valid & ~w_valid & ~aw_pending & (beats_left == 4'd0);

  always @(posedge clock) begin
    if (reset | clear) begin
      entry_valid <= 1'b0;
      entry_aw_done <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      entry_valid <= fifo_pop | (entry_valid & ~entry_leave);
      entry_aw_done <= ~fifo_pop & ~entry_leave & (entry_aw_done | aw_take);
      stage_valid <= entry_leave | (stage_valid & ~send);
    end
  end

  always @(posedge clock) begin
    if (entry_leave) begin
      stage_data <= entry_data;
      stage_strobe <= entry_strobe;
      stage_aw <= entry_aw;
    end
  end

  // AW channel
  always @(posedge clock) begin
    if (reset) begin
      aw_valid <= 1'b0;
      axi_awaddr <= 32'd0;
      axi_awlen <= 8'd0;
      aw_pending <= 1'b0;
      pending_length <= 4'd0;
    end else begin
      if (aw_take) begin
        aw_valid <= 1'b1;
        axi_awaddr <= {entry_address, 5'd0};
        axi_awlen <= {4'd0, entry_length};
        pending_length <= entry_length;
      end else if (axi_awready) begin
        aw_valid <= 1'b0;
      end
      aw_pending <= aw_take | (aw_pending & ~first_load);
    end
  end

  // W channel
  wire [255:0] strobe_bits;

  genvar index;

  generate
    for (index = 0; index < 32; index = index + 1) begin : g_strobe
      assign strobe_bits[8*index +: 8] = {8{stage_strobe[index]}};
    end
  endgenerate

  always @(posedge clock) begin
    if (reset) begin
      w_valid <= 1'b0;
      axi_wdata <= 256'd0;
      axi_wstrb <= 32'd0;
      axi_wlast <= 1'b0;
      beats_left <= 4'd0;
    end else begin
      if (w_load) begin
        w_valid <= 1'b1;
        axi_wdata <= send ? (stage_data & strobe_bits) : 256'd0;
        axi_wstrb <= send ? stage_strobe : 32'd0;
        axi_wlast <= first_load ? (pending_length == 4'd0) : (beats_left == 4'd1);
        beats_left <= first_load ? pending_length : beats_left - 4'd1;
      end else if (axi_wready) begin
        w_valid <= 1'b0;
      end
    end
  end

  // responses
  wire       error_seen = axi_bvalid & b_ready & (axi_bresp != 2'b00);
  wire [3:0] error_next = error_count + 4'd1;

  always @(posedge clock) begin
    if (reset) begin
      b_ready <= 1'b0;
      error_count <= 4'd0;
      error_gray <= 4'd0;
    end else begin
      b_ready <= 1'b1;
      if (error_seen) begin
        error_count <= error_next;
        error_gray <= error_next ^ {1'b0, error_next[3:1]};
      end
    end
  end

  // nothing is offered or taken from the cycle the reset reaches this unit
  assign axi_awvalid = aw_valid & ~reset;
  assign axi_wvalid = w_valid & ~reset;
  assign axi_bready = b_ready & ~reset;

endmodule
