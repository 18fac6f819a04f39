module vrx_pool_bank (
  input          clock,
  input          reset,
  input          test_mode,
  input          access,
  input  [1:0]   source,
  input  [7:0]   write0_row,
  input  [255:0] write0_data,
  input  [7:0]   write1_row,
  input  [255:0] write1_data,
  input  [7:0]   read_row,
  output         read_selected,
  output [255:0] read_data
);

  localparam SOURCE_READ = 2'd2;

  wire gated_clock;

  reg         bank_write;
  reg [7:0]   bank_address;
  reg [255:0] bank_data;
  reg         bank_enable;
  reg         read_select;

  wire [255:0] macro_data;

  vrx_clock_gate u_gate (
    .clock       (clock),
    .enable      (access | reset),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // bus select at the bank end of the strip
  always @(posedge gated_clock) begin
    bank_write <= source != SOURCE_READ;
    case (source)
      2'd0:    bank_address <= write0_row;
      2'd1:    bank_address <= write1_row;
      default: bank_address <= read_row;
    endcase
    bank_data <= source[0] ? write1_data : write0_data;
  end

  // these two must fall the cycle after an access, so they run on the free clock
  always @(posedge clock) begin
    if (reset) begin
      bank_enable <= 1'b0;
      read_select <= 1'b0;
    end else begin
      bank_enable <= access;
      read_select <= bank_enable & ~bank_write;
    end
  end

  vrx_ram_256x128 u_ram_low (
    .clock      (clock),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_data[127:0]),
    .read_data  (macro_data[127:0])
  );

  vrx_ram_256x128 u_ram_high (
    .clock      (clock),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_data[255:128]),
    .read_data  (macro_data[255:128])
  );

  assign read_selected = read_select;
  assign read_data = macro_data & {256{read_select}};

endmodule
