module ct_run_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       run_req,
  input  logic       pipe_busy,
  input  logic       queue_empty,
  output logic       accept_open,
  output logic       clamps_open,
  output logic       run_ack,
  output logic       run_stopped,
  output logic [7:0] tile_rst_n
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] OPEN = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic request;

  // The request synchronizer takes no reset. Cleared by rst_n, it would read
  // the request as low for two edges after the release, and IDLE would
  // report a stop that the power controller did not ask for.
  ct_sync u_req_sync (
    .clk    (clk),
    .rst_n  (1'b1),
    .data   (run_req),
    .synced (request)
  );

  // sequence
  // HOLD keeps the tile reset for 16 cycles and releases it at its last
  // edge. The clamps, acceptance and the acknowledge open one edge later.
  // A request that falls before acceptance opens sends the sequence back to
  // IDLE, which then reports the stop.
  logic [2:0] state;
  logic [3:0] hold_count;
  logic tile_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_count <= '0;
      tile_released <= 1'b0;
      accept_open <= 1'b0;
      clamps_open <= 1'b0;
      run_ack <= 1'b0;
      run_stopped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          run_stopped <= ~request;
          if (request) begin
            state <= HOLD;
            hold_count <= '0;
          end
        end
        HOLD: begin
          hold_count <= hold_count + 4'd1;
          if (!request) begin
            state <= IDLE;
          end else if (hold_count == 4'd15) begin
            state <= OPEN;
            tile_released <= 1'b1;
          end
        end
        OPEN: begin
          if (!request) begin
            state <= IDLE;
            tile_released <= 1'b0;
          end else begin
            state <= RUN;
            accept_open <= 1'b1;
            clamps_open <= 1'b1;
            run_ack <= 1'b1;
          end
        end
        RUN: begin
          if (!request) begin
            state <= DRAIN;
            accept_open <= 1'b0;
          end
        end
        DRAIN: begin
          if (!pipe_busy && queue_empty) begin
            state <= IDLE;
            tile_released <= 1'b0;
            clamps_open <= 1'b0;
            run_ack <= 1'b0;
            run_stopped <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // tile resets
  // One registered copy per tile, kept apart through synthesis. Test mode
  // releases them so that shift and capture see running tiles. The copies
  // clear as soon as the clk reset asserts, so that a tile is in reset from
  // power-on and not only from the first clock edge, when its registers
  // still hold their power-up values.
  logic tile_run;
  logic copies_clear_n;

  assign tile_run = (rst_n & tile_released) | test_mode;
  assign copies_clear_n = rst_n | test_mode;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk or negedge copies_clear_n) begin
      if (!copies_clear_n)
        tile_rst_n[t] <= 1'b0;
      else
        tile_rst_n[t] <= tile_run;
    end
  end

endmodule
