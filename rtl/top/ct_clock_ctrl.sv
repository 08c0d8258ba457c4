module ct_clock_ctrl (
  input  logic clk,
  input  logic tclk,
  input  logic pclk,
  input  logic rst_n,
  input  logic trst_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic test_se,
  input  logic top_chains,
  output logic core_clk,
  output logic clk_rst_n,
  output logic ready_rst_n,
  output logic ring_rst_n,
  output logic tclk_rst_n,
  output logic pclk_rst_n,
  output logic cold_rst_n,
  output logic chain_shift
);

  // capture pulses
  // The launch and capture pulses pass at the fourth and fifth clk edges
  // after the synchronized fall of test_se, so the scan-enable net has five
  // clk periods to settle. These registers need no reset: outside test mode
  // the gate is held open regardless of them. The synchronizer takes none
  // either, because a stage cleared by rst_n while test_se is high would be
  // taken for a fall and release two pulses.
  logic se_sync;
  logic se_prev;
  logic [2:0] fall_delay;
  logic capture_en;

  ct_sync u_se_sync (
    .clk    (clk),
    .rst_n  (1'b1),
    .data   (test_se),
    .synced (se_sync)
  );

  always_ff @(posedge clk) begin
    se_prev <= se_sync;
    fall_delay <= {fall_delay[1:0], se_prev & ~se_sync};
    capture_en <= fall_delay[1] | fall_delay[2];
  end

  // core clock
  logic clk_gated;

  ct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (~test_mode | capture_en),
    .test_enable (1'b0),
    .gclk        (clk_gated)
  );

  ct_clock_mux u_core_mux (
    .clk0    (clk_gated),
    .clk1    (tclk),
    .select  (test_mode & test_se),
    .clk_out (core_clk)
  );

  // reset synchronizers
  ct_reset_sync u_clk_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .rst_n       (clk_rst_n)
  );

  // act_ready and wt_ready take a synchronizer of their own, placed beside
  // those ports, so that the reset of the whole top can stay amid its loads
  ct_reset_sync u_ready_reset (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .rst_n       (ready_rst_n)
  );

  // The compare ring shifts on the core clock, so its collector takes
  // trst_n through a synchronizer of its own on that clock.
  ct_reset_sync u_ring_reset (
    .clk         (core_clk),
    .async_rst_n (trst_n),
    .rst_n       (ring_rst_n)
  );

  ct_reset_sync u_tclk_reset (
    .clk         (tclk),
    .async_rst_n (trst_n),
    .rst_n       (tclk_rst_n)
  );

  ct_reset_sync u_pclk_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .rst_n       (pclk_rst_n)
  );

  // cold reset asserts only while rst_n and presetn are both low
  ct_reset_sync u_cold_reset (
    .clk         (pclk),
    .async_rst_n (rst_n | presetn),
    .rst_n       (cold_rst_n)
  );

  assign chain_shift = test_se & top_chains;

  // launch gap
  // The capture-mode constraints bound the scan-enable net by this gap.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(test_mode && capture_en) || !(test_se || $past(test_se, 1) || $past(test_se, 2)
                                   || $past(test_se, 3) || $past(test_se, 4) || $past(test_se, 5)));

endmodule
