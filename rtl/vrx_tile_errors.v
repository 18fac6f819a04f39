module vrx_tile_errors (
  input            clock,
  input            reset,
  input            hold,
  input      [3:0] error_gray,
  output reg [3:0] error_count
);

  wire [3:0] gray_sync;
  wire [3:0] binary_sync;
  reg  [3:0] current;
  reg  [3:0] previous;

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_sync
      vrx_sync u_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (error_gray[index]),
        .data_out (gray_sync[index])
      );
      assign binary_sync[index] = ^(gray_sync >> index);
    end
  endgenerate

  // the fab count restarts at a fab reset and this side at a core reset,
  // so steps seen while the crossing holds are not counted
  always @(posedge clock) begin
    if (reset) begin
      current <= 4'd0;
      previous <= 4'd0;
      error_count <= 4'd0;
    end else begin
      current <= binary_sync;
      previous <= current;
      error_count <= hold ? 4'd0 : current - previous;
    end
  end

endmodule
