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

  localparam [2:0] A_RUN = 3'd0;
  localparam [2:0] A_DRAIN = 3'd1;
  localparam [2:0] A_STOP = 3'd2;
  localparam [2:0] A_CLEARED = 3'd3;
  localparam [2:0] A_RELEASE = 3'd4;

  localparam [1:0] B_RUN = 2'd0;
  localparam [1:0] B_STOP = 2'd1;
  localparam [1:0] B_CLEARED = 2'd2;

  reg  [2:0] a_state;
  reg        a_request;
  reg        a_clear_pulse;
  wire       a_partner_reset_sync;
  wire       a_peer_request;
  wire       a_peer_acknowledge;

  reg  [1:0] b_state;
  reg        b_request;
  reg        b_acknowledge;
  reg        b_clear_pulse;
  wire       b_partner_reset_sync;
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

  // side a handshake
  // the request falls only after the acknowledge has been seen high, and
  // rises only after it has been seen low, so a reset never cuts a round
  // short and an acknowledge in flight always answers the current request.
  // a reset therefore chooses its state from the acknowledge alone: with
  // the acknowledge high it drops the request and waits for it to fall,
  // otherwise it raises the request.
  // the pointers clear one cycle before the request falls, so side b
  // never runs on a pointer that has not yet cleared.
  always @(posedge a_clock) begin
    a_clear_pulse <= 1'b0;
    if (a_reset) begin
      if (a_peer_acknowledge) begin
        a_state <= A_DRAIN;
        a_request <= 1'b0;
      end else begin
        a_state <= A_STOP;
        a_request <= 1'b1;
      end
    end else begin
      case (a_state)
        A_RUN: begin
          if (a_peer_request || a_partner_reset_sync) begin
            a_state <= A_STOP;
            a_request <= 1'b1;
          end
        end
        A_DRAIN: begin
          if (!a_peer_acknowledge) begin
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
          if (!a_clear_pulse && !a_peer_request && a_peer_acknowledge) begin
            a_state <= A_RELEASE;
            a_request <= 1'b0;
          end
        end
        default: begin
          if (!a_peer_acknowledge) begin
            if (a_peer_request || a_partner_reset_sync) begin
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

  // side b handshake
  // the request is high whenever side b waits to clear, whether for its own
  // reset or for its partner, and falls only once side b has cleared. side a
  // may finish a round on an acknowledge that side b gave before it saw the
  // request fall and rise again, and this request then starts the round that
  // side b still waits for.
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
          end else if (!b_peer_request) begin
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
