module ct_power_ctrl (
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       power_on,
  input  logic       pwr_good,
  input  logic       run_ack,
  input  logic       run_stopped,
  output logic       pwr_req,
  output logic       run_req,
  output logic [2:0] state_next,
  output logic       good,
  output logic       running
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] UP_WAIT = 3'd1;
  localparam logic [2:0] UP_RUN = 3'd2;
  localparam logic [2:0] ON = 3'd3;
  localparam logic [2:0] DOWN_DRAIN = 3'd4;
  localparam logic [2:0] DOWN_WAIT = 3'd5;

  // synchronizers
  logic stopped;

  ct_sync u_good_sync (
    .clk    (pclk),
    .rst_n  (rst_n),
    .data   (pwr_good),
    .synced (good)
  );

  ct_sync u_ack_sync (
    .clk    (pclk),
    .rst_n  (rst_n),
    .data   (run_ack),
    .synced (running)
  );

  ct_sync u_stopped_sync (
    .clk    (pclk),
    .rst_n  (rst_n),
    .data   (run_stopped),
    .synced (stopped)
  );

  logic test_hold;

  ct_sync u_test_sync (
    .clk    (pclk),
    .rst_n  (rst_n),
    .data   (test_mode),
    .synced (test_hold)
  );

  // sequence
  logic [2:0] state;

  // The drain ends on the stopped flag rather than on the fall of the
  // acknowledge. Both fall together after a drain, but rst_n clears the
  // acknowledge at once and holds the stopped flag low while asserted, and
  // after the release the run controller reports a stop only for a request
  // that it has sampled low, so a power-down cut by that reset completes
  // only after the release.
  // In test mode the state is held, since the run controller then steps on
  // shift and capture edges and would drain.
  always_comb begin
    state_next = state;
    if (!test_hold) begin
      case (state)
        OFF:
          if (power_on && !good)
            state_next = UP_WAIT;
        UP_WAIT:
          if (good)
            state_next = UP_RUN;
        UP_RUN:
          if (running)
            state_next = ON;
        ON:
          if (!power_on)
            state_next = DOWN_DRAIN;
        DOWN_DRAIN:
          if (stopped)
            state_next = DOWN_WAIT;
        DOWN_WAIT:
          if (!good)
            state_next = OFF;
        default:
          state_next = OFF;
      endcase
    end
  end

  logic request_q;
  logic run_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= OFF;
      request_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      state <= state_next;
      request_q <= state_next == UP_WAIT || state_next == UP_RUN || state_next == ON || state_next == DOWN_DRAIN;
      run_q <= state_next == UP_RUN || state_next == ON;
    end
  end

  // The regulator request is held high in test mode, whatever the state.
  assign pwr_req = request_q | test_mode;
  assign run_req = run_q;

endmodule
