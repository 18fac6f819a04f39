module vrx_tile_fifo (
  input          clock,
  input          reset,
  input          hold,
  input          clear,

  input          reserve_one,
  input          reserve_two,
  output reg     space_ok,

  input          beat_valid,
  input          beat_row_first,
  input          beat_row_last,
  input  [319:0] beat_entry,
  output reg     row_written,
  output reg     drained,

  input          fab_clock,
  input          fab_reset,
  input          fab_clear,
  input          pop,
  output         fab_empty,
  output [319:0] pop_entry
);

  // pointers, binary and Gray
  reg  [6:0] write_binary;
  reg  [6:0] write_gray;
  reg  [6:0] read_binary;
  reg  [6:0] read_gray;
  wire [6:0] write_gray_sync;
  wire [6:0] read_gray_sync;

  // write side
  // beats that meet a hold are dropped, and after a hold writing starts
  // again only at the first beat of a row, so no burst enters without its AW
  reg  [6:0] read_binary_seen;
  reg  [6:0] in_flight;
  reg        resync;

  wire       push = beat_valid & ~hold & (~resync | beat_row_first);
  wire [6:0] write_binary_next = write_binary + 7'd1;

  always @(posedge clock) begin
    if (reset) begin
      resync <= 1'b1;
    end else if (hold) begin
      resync <= 1'b1;
    end else if (push) begin
      resync <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (reset | clear) begin
      write_binary <= 7'd0;
      write_gray <= 7'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[6:1]};
    end
  end

  genvar index;

  generate
    for (index = 0; index < 7; index = index + 1) begin : g_read_sync
      vrx_sync u_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (read_gray[index]),
        .data_out (read_gray_sync[index])
      );
    end
  endgenerate

  // slots are reserved when the pool read is issued, so the pipeline behind
  // it never stalls. Space is judged on registered counts, with a margin for
  // the reservations of the last two cycles.
  wire [6:0] read_binary_sync;

  generate
    for (index = 0; index < 7; index = index + 1) begin : g_gray_to_binary
      assign read_binary_sync[index] = ^(read_gray_sync >> index);
    end
  endgenerate

  wire [6:0] used = in_flight + write_binary - read_binary_seen;

  always @(posedge clock) begin
    if (reset) begin
      read_binary_seen <= 7'd0;
      in_flight <= 7'd0;
      space_ok <= 1'b0;
      row_written <= 1'b0;
      drained <= 1'b0;
    end else begin
      read_binary_seen <= read_binary_sync;
      in_flight <= in_flight + {6'd0, reserve_one} + {5'd0, reserve_two, 1'b0} - {6'd0, beat_valid};
      space_ok <= ~hold & (used <= 7'd60);
      row_written <= push & beat_row_last;
      drained <= (in_flight == 7'd0) & (write_gray == read_gray_sync);
    end
  end

  // storage
  vrx_ram_2c_64x64 u_ram_data0 (
    .write_clock   (clock),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (beat_entry[63:0]),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF),
    .read_clock    (fab_clock),
    .read_enable   (pop),
    .read_address  (read_binary[5:0]),
    .read_data     (pop_entry[63:0])
  );

  vrx_ram_2c_64x64 u_ram_data1 (
    .write_clock   (clock),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (beat_entry[127:64]),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF),
    .read_clock    (fab_clock),
    .read_enable   (pop),
    .read_address  (read_binary[5:0]),
    .read_data     (pop_entry[127:64])
  );

  vrx_ram_2c_64x64 u_ram_data2 (
    .write_clock   (clock),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (beat_entry[191:128]),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF),
    .read_clock    (fab_clock),
    .read_enable   (pop),
    .read_address  (read_binary[5:0]),
    .read_data     (pop_entry[191:128])
  );

  vrx_ram_2c_64x64 u_ram_data3 (
    .write_clock   (clock),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (beat_entry[255:192]),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF),
    .read_clock    (fab_clock),
    .read_enable   (pop),
    .read_address  (read_binary[5:0]),
    .read_data     (pop_entry[255:192])
  );

  vrx_ram_2c_64x64 u_ram_control (
    .write_clock   (clock),
    .write_enable  (push),
    .write_address (write_binary[5:0]),
    .write_data    (beat_entry[319:256]),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF),
    .read_clock    (fab_clock),
    .read_enable   (pop),
    .read_address  (read_binary[5:0]),
    .read_data     (pop_entry[319:256])
  );

  // read side
  wire [6:0] read_binary_next = read_binary + 7'd1;

  always @(posedge fab_clock) begin
    if (fab_reset | fab_clear) begin
      read_binary <= 7'd0;
      read_gray <= 7'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[6:1]};
    end
  end

  generate
    for (index = 0; index < 7; index = index + 1) begin : g_write_sync
      vrx_sync u_sync (
        .clock    (fab_clock),
        .reset    (fab_reset),
        .data_in  (write_gray[index]),
        .data_out (write_gray_sync[index])
      );
    end
  endgenerate

  assign fab_empty = read_gray == write_gray_sync;

endmodule
