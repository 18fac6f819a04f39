module vrx_tile_queue #(
  parameter WIDTH = 8,
  parameter DEPTH_BITS = 3
) (
  input                   clock,
  input                   reset,
  input                   push,
  input  [WIDTH-1:0]      push_data,
  input                   pop,
  output [WIDTH-1:0]      head,
  output                  not_empty,
  output                  not_full
);

  localparam DEPTH = 1 << DEPTH_BITS;

  reg [WIDTH-1:0]    entries [0:DEPTH-1];
  reg [DEPTH_BITS:0] write_pointer;
  reg [DEPTH_BITS:0] read_pointer;

  always @(posedge clock) begin
    if (push) begin
      entries[write_pointer[DEPTH_BITS-1:0]] <= push_data;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      write_pointer <= {(DEPTH_BITS + 1){1'b0}};
      read_pointer <= {(DEPTH_BITS + 1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head = entries[read_pointer[DEPTH_BITS-1:0]];
  assign not_empty = write_pointer != read_pointer;
  assign not_full = write_pointer != {~read_pointer[DEPTH_BITS], read_pointer[DEPTH_BITS-1:0]};

endmodule
