module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AO222x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  input  C1,
  input  C2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // a clear or set held from time zero has no falling edge to react to
  initial begin
    #0;
    if (!RESETN) begin
      state = 1'b0;
    end else if (!SETN) begin
      state = 1'b1;
    end
  end

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
