module vrx_writer_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH_BITS = 2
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

  localparam DEPTH = 1 << DEPTH_BITS;

  reg [WIDTH-1:0]      entry [0:DEPTH-1];
  reg [DEPTH_BITS-1:0] write_pointer;
  reg [DEPTH_BITS-1:0] read_pointer;
  reg [DEPTH_BITS:0]   count;

  always @(posedge clock) begin
    if (reset) begin
      write_pointer <= {DEPTH_BITS{1'b0}};
      read_pointer <= {DEPTH_BITS{1'b0}};
      count <= {(DEPTH_BITS + 1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{DEPTH_BITS{1'b0}}, push} - {{DEPTH_BITS{1'b0}}, pop};
    end
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign empty = count == {(DEPTH_BITS + 1){1'b0}};
  assign full = count[DEPTH_BITS];
  assign head = entry[read_pointer];

endmodule
