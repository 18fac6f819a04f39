module vrx_xing_reset (
  input  a_clock,
  input  a_reset,
  input  a_partner_reset,
  input  a_stopped,
  input  b_clock,
  input  b_reset,
  input  b_partner_reset,
  input  b_stopped,
  output a_hold,
  output a_clear,
  output b_hold,
  output b_clear
);

  localparam [1:0] A_RUN = 2'd0;
  localparam [1:0] A_STOP = 2'd1;
  localparam [1:0] A_CLEARED = 2'd2;
  localparam [1:0] A_RELEASE = 2'd3;

  localparam [1:0] B_RUN = 2'd0;
  localparam [1:0] B_STOP = 2'd1;
  localparam [1:0] B_CLEARED = 2'd2;

  reg  [1:0] a_state;
  reg        a_request;
  reg        a_clear_pulse;
  reg        a_partner_reset_late;
  wire       a_partner_reset_sync;
  wire       a_partner_in_reset;
  wire       a_peer_request;
  wire       a_peer_acknowledge;

  reg  [1:0] b_state;
  reg        b_request;
  reg        b_acknowledge;
  reg        b_clear_pulse;
  reg        b_partner_reset_late;
  wire       b_partner_reset_sync;
  wire       b_partner_in_reset;
  wire       b_peer_request;

  // side a synchronizers
  // the partner reset and the acknowledge are not reset by side a,
  // because the handshake reads them during its own reset
  vrx_sync #(.RESET_VALUE(1'b1)) u_a_partner_reset (
    .clock    (a_clock),
    .reset    (1'b0),
    .data_in  (a_partner_reset),
    .data_out (a_partner_reset_sync)
  );

  vrx_sync #(.RESET_VALUE(1'b1)) u_a_peer_request (
    .clock    (a_clock),
    .reset    (a_reset),
    .data_in  (b_request),
    .data_out (a_peer_request)
  );

  vrx_sync #(.RESET_VALUE(1'b0)) u_a_peer_acknowledge (
    .clock    (a_clock),
    .reset    (1'b0),
    .data_in  (b_acknowledge),
    .data_out (a_peer_acknowledge)
  );

  // the partner's reset counts one cycle longer for leaving a round, so the
  // partner's request, raised in the second cycle of its reset, is seen first
  // even when the two synchronizers resolve a cycle apart
  always @(posedge a_clock) begin
    a_partner_reset_late <= a_partner_reset_sync;
  end

  assign a_partner_in_reset = a_partner_reset_sync | a_partner_reset_late;

  // side a handshake
  // a reset holds the request high whatever its earlier value, so the
  // request never falls before the acknowledge has answered it. the reset
  // clears the pointers, so an acknowledge already seen lets side a wait as
  // cleared; otherwise it waits for the acknowledge.
  // the pointers clear one cycle before the request falls, so side b
  // never runs on a pointer that has not yet cleared.
  always @(posedge a_clock) begin
    a_clear_pulse <= 1'b0;
    if (a_reset) begin
      a_request <= 1'b1;
      if (a_peer_acknowledge) begin
        a_state <= A_CLEARED;
      end else begin
        a_state <= A_STOP;
      end
    end else begin
      case (a_state)
        A_RUN: begin
          if (a_peer_request || a_partner_reset_sync) begin
            a_state <= A_STOP;
            a_request <= 1'b1;
          end
        end
        A_STOP: begin
          if (a_peer_acknowledge && a_stopped) begin
            a_state <= A_CLEARED;
            a_clear_pulse <= 1'b1;
          end
        end
        A_CLEARED: begin
          if (!a_clear_pulse && !a_peer_request && !a_partner_in_reset && a_peer_acknowledge) begin
            a_state <= A_RELEASE;
            a_request <= 1'b0;
          end
        end
        default: begin
          if (!a_peer_acknowledge) begin
            if (a_peer_request || a_partner_in_reset) begin
              a_state <= A_STOP;
              a_request <= 1'b1;
            end else begin
              a_state <= A_RUN;
            end
          end
        end
      endcase
    end
  end

  assign a_hold = a_reset | a_partner_reset_sync | (a_state != A_RUN);
  assign a_clear = a_clear_pulse;

  // side b synchronizers
  vrx_sync #(.RESET_VALUE(1'b1)) u_b_partner_reset (
    .clock    (b_clock),
    .reset    (b_reset),
    .data_in  (b_partner_reset),
    .data_out (b_partner_reset_sync)
  );

  vrx_sync #(.RESET_VALUE(1'b0)) u_b_peer_request (
    .clock    (b_clock),
    .reset    (b_reset),
    .data_in  (a_request),
    .data_out (b_peer_request)
  );

  always @(posedge b_clock) begin
    if (b_reset) begin
      b_partner_reset_late <= 1'b1;
    end else begin
      b_partner_reset_late <= b_partner_reset_sync;
    end
  end

  assign b_partner_in_reset = b_partner_reset_sync | b_partner_reset_late;

  // side b handshake
  // the request is high whenever side b waits to clear, for its own reset or
  // its partner's, and falls once side b has cleared. side a may end a round
  // on an acknowledge given before side b saw the request fall and rise
  // again, and this request then starts the round that side b still needs.
  // side b leaves the cleared state only once side a is out of reset, since
  // the request of side a is defined only from the second cycle of its reset.
  // in a reset the acknowledge falls one cycle after the request rises,
  // so side a sees the request no later than the falling acknowledge.
  always @(posedge b_clock) begin
    b_clear_pulse <= 1'b0;
    if (b_reset) begin
      b_state <= B_STOP;
      b_request <= 1'b1;
      b_acknowledge <= b_acknowledge & ~b_request;
    end else begin
      case (b_state)
        B_RUN: begin
          if (b_peer_request || b_partner_reset_sync) begin
            b_state <= B_STOP;
            b_request <= 1'b1;
          end
        end
        B_STOP: begin
          b_acknowledge <= 1'b0;
          if (b_peer_request && b_stopped) begin
            b_state <= B_CLEARED;
            b_request <= 1'b0;
            b_clear_pulse <= 1'b1;
          end
        end
        default: begin
          if (b_clear_pulse) begin
            b_acknowledge <= 1'b1;
          end else if (!b_peer_request && !b_partner_in_reset) begin
            b_state <= B_RUN;
            b_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign b_hold = b_reset | b_partner_reset_sync | (b_state != B_RUN);
  assign b_clear = b_clear_pulse;

endmodule
