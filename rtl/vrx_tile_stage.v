module vrx_tile_stage (
  input             clock,
  input             reset,

  input             job_valid,
  output            job_ready,
  input             job_drop,
  input      [7:0]  job_first_page,
  input      [15:0] job_length,
  input      [31:0] job_address,
  input      [15:0] job_write_bytes,

  output reg        staged_valid,
  input             staged_take,
  output reg        staged_drop,
  output reg        staged_pages,
  output reg [7:0]  staged_page,
  output reg [15:0] staged_length,
  output reg [31:0] staged_address,
  output reg [15:0] staged_bytes
);

  // ready comes from registers so that no path runs back into the writer
  wire job_take = job_valid & ~staged_valid & ~reset;

  wire no_pages = job_length == 16'd0;
  wire no_bytes = job_write_bytes == 16'd0;

  always @(posedge clock) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (job_take) begin
      staged_valid <= 1'b1;
    end else if (staged_take) begin
      staged_valid <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (job_take) begin
      staged_drop <= job_drop | no_bytes | no_pages;
      staged_pages <= ~no_pages;
      staged_page <= job_first_page;
      staged_length <= job_length;
      staged_address <= job_address;
      staged_bytes <= job_write_bytes;
    end
  end

  assign job_ready = ~staged_valid & ~reset;

endmodule
