// replaces vrx_sync in the late proof. where its input has changed, the first
// stage may keep the old value for one more edge, as after a metastable
// capture, and the miter chooses when through the undriven late wire
module vrx_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  clock,
  input  reset,
  input  data_in,
  output data_out
);

  wire late;
  reg  sync_stage0;
  reg  sync_stage1;
  reg  held;

  always @(posedge clock) begin
    if (reset) begin
      sync_stage0 <= RESET_VALUE;
      sync_stage1 <= RESET_VALUE;
      held <= 1'b0;
    end else begin
      if (data_in != sync_stage0 && late && !held) begin
        held <= 1'b1;
      end else begin
        sync_stage0 <= data_in;
        held <= 1'b0;
      end
      sync_stage1 <= sync_stage0;
    end
  end

  assign data_out = sync_stage1;

endmodule
