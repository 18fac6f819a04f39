module vrx_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  clock,
  input  reset,
  input  data_in,
  output data_out
);

  reg sync_stage0;
  reg sync_stage1;

  always @(posedge clock) begin
    if (reset) begin
      sync_stage0 <= RESET_VALUE;
      sync_stage1 <= RESET_VALUE;
    end else begin
      sync_stage0 <= data_in;
      sync_stage1 <= sync_stage0;
    end
  end

  assign data_out = sync_stage1;

endmodule
