module vrx_writer_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH_BITS = 2,
  parameter DEPTH = 1 << DEPTH_BITS
) (
  input              clock,
  input              reset,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             empty,
  output             full,
  output [WIDTH-1:0] head
);

  localparam [DEPTH_BITS-1:0] LAST = DEPTH_BITS'(DEPTH - 1);
  localparam [DEPTH_BITS:0]   CAPACITY = (DEPTH_BITS + 1)'(DEPTH);

  reg [WIDTH-1:0]      entry [0:DEPTH-1];
  reg [DEPTH_BITS-1:0] write_pointer;
  reg [DEPTH_BITS-1:0] read_pointer;
  reg [DEPTH_BITS:0]   count;
  reg                  full_reg;

  wire [DEPTH_BITS:0] count_next = count + {{DEPTH_BITS{1'b0}}, push} - {{DEPTH_BITS{1'b0}}, pop};

  always @(posedge clock) begin
    if (reset) begin
      write_pointer <= {DEPTH_BITS{1'b0}};
      read_pointer <= {DEPTH_BITS{1'b0}};
      count <= {(DEPTH_BITS + 1){1'b0}};
      full_reg <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? {DEPTH_BITS{1'b0}} : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? {DEPTH_BITS{1'b0}} : read_pointer + 1'b1;
      end
      count <= count_next;
      full_reg <= count_next == CAPACITY;
    end
  end

  // the free entry at the write pointer loads whatever is offered, and push
  // only moves the pointer, so the wide load waits on registers alone
  always @(posedge clock) begin
    if (~full_reg) begin
      entry[write_pointer] <= push_data;
    end
  end

  // head select over the entries that exist, also when the depth is no power of two
  reg [WIDTH-1:0] head_entry;

  integer index;

  always @(*) begin
    head_entry = entry[0];
    for (index = 1; index < DEPTH; index = index + 1) begin
      if (read_pointer == DEPTH_BITS'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  assign empty = count == {(DEPTH_BITS + 1){1'b0}};
  assign full = full_reg;
  assign head = head_entry;

endmodule
