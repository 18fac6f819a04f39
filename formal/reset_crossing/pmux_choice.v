(* techmap_celltype = "$pmux" *)
module pmux_choice (A, B, S, Y);
  parameter WIDTH = 1;
  parameter S_WIDTH = 1;

  input      [WIDTH-1:0]         A;
  input      [WIDTH*S_WIDTH-1:0] B;
  input      [S_WIDTH-1:0]       S;
  output reg [WIDTH-1:0]         Y;

  wire [S_WIDTH-1:0] pick;
  reg                taken;
  integer            index;

  \$anyseq #(.WIDTH(S_WIDTH)) choice (.Y(pick));

  // a later selected input replaces an earlier one where pick is set
  always @* begin
    Y = A;
    taken = 1'b0;
    for (index = 0; index < S_WIDTH; index = index + 1) begin
      if (S[index] && (!taken || pick[index])) begin
        Y = B[index * WIDTH +: WIDTH];
        taken = 1'b1;
      end
    end
  end
endmodule
