module ct_cluster
  import ct_pkg::*;
(
  input  logic                clk,
  input  logic                tclk,
  input  logic                pclk,
  input  logic                rst_n,
  input  logic                trst_n,
  input  logic                presetn,
  input  logic                act_valid,
  output logic                act_ready,
  input  logic [64*DEPTH-1:0] act_data,
  input  logic                act_wset,
  input  logic                wt_valid,
  output logic                wt_ready,
  input  logic [63:0]         wt_data,
  input  logic [6:0]          wt_addr,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [255:0]        res_data,
  input  logic [7:0]          chan_in,
  output logic [7:0]          chan_out,
  input  logic                test_mode,
  input  logic                test_se,
  input  logic                test_daisy,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                pwr_req,
  input  logic                pwr_good
);

  // clocks and resets
  logic core_clk;
  logic clk_rst_n;
  logic ready_rst_n;
  logic ring_rst_n;
  logic tclk_rst_n;
  logic pclk_rst_n;
  logic cold_rst_n;
  logic chain_shift;

  // configuration
  logic power_on;
  logic [7:0] test_group;
  logic [2:0] test_observe;
  logic test_mask_load;
  logic top_chains;
  logic [7:0] shift_len;

  // power handshake
  logic run_req;
  logic run_ack;
  logic run_stopped;
  logic accept_open;
  logic clamps_open;
  logic [2:0] power_state_next;
  logic power_good;
  logic running;

  // datapath
  logic [7:0] tile_advance;
  logic [9:0] region_advance;
  logic vector_valid;
  logic vector_wset;
  logic [VECTOR_WIDTH-1:0] vector_data;
  logic beat_valid;
  logic [63:0] beat_data;
  logic [6:0] beat_addr;
  logic east_valid;
  logic pipe_busy;
  logic queue_low;
  logic queue_empty;
  logic psum_clamp_en;
  logic [255:0] result;

  // tile pins
  logic [7:0][SLICE_WIDTH-1:0] tile_act;
  logic [7:0] tile_act_valid;
  logic [7:0] tile_act_wset;
  logic [7:0][63:0] tile_wt_data;
  logic [7:0] tile_wt_we;
  logic [7:0] tile_wt_set;
  logic [7:0][2:0] tile_wt_index;
  logic [7:0][255:0] tile_psum_out;
  logic [7:0][7:0] tile_chan_in;
  logic [7:0] tile_win_in;
  logic [7:0][7:0] tile_chan_out;
  logic [7:0] tile_win_out;
  logic [7:0] tile_ring_out;
  logic [7:0][7:0] clamped_chan_out;
  logic [7:0] clamped_win_out;
  logic [7:0] clamped_ring_out;
  logic [7:0] tile_rst_n;
  logic tile_mask_load;
  logic ring_load;
  logic [7:0] fail;
  logic [7:0] chain_out;

  ct_clock_ctrl u_clock_ctrl (
    .clk         (clk),
    .tclk        (tclk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .trst_n      (trst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .test_se     (test_se),
    .top_chains  (top_chains),
    .core_clk    (core_clk),
    .clk_rst_n   (clk_rst_n),
    .ready_rst_n (ready_rst_n),
    .ring_rst_n  (ring_rst_n),
    .tclk_rst_n  (tclk_rst_n),
    .pclk_rst_n  (pclk_rst_n),
    .cold_rst_n  (cold_rst_n),
    .chain_shift (chain_shift)
  );

  ct_apb_regs u_apb_regs (
    .pclk        (pclk),
    .rst_n       (pclk_rst_n),
    .cold_rst_n  (cold_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .state_next  (power_state_next),
    .good        (power_good),
    .running     (running),
    .fail        (fail),
    .power_on    (power_on),
    .group       (test_group),
    .observe     (test_observe),
    .mask_load   (test_mask_load),
    .top_chains  (top_chains),
    .shift_len   (shift_len)
  );

  ct_power_ctrl u_power_ctrl (
    .pclk        (pclk),
    .rst_n       (cold_rst_n),
    .test_mode   (test_mode),
    .power_on    (power_on),
    .pwr_good    (pwr_good),
    .run_ack     (run_ack),
    .run_stopped (run_stopped),
    .pwr_req     (pwr_req),
    .run_req     (run_req),
    .state_next  (power_state_next),
    .good        (power_good),
    .running     (running)
  );

  ct_run_ctrl u_run_ctrl (
    .clk         (core_clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .run_req     (run_req),
    .pipe_busy   (pipe_busy),
    .queue_empty (queue_empty),
    .accept_open (accept_open),
    .clamps_open (clamps_open),
    .run_ack     (run_ack),
    .run_stopped (run_stopped),
    .tile_rst_n  (tile_rst_n)
  );

  ct_input u_input (
    .clk          (core_clk),
    .rst_n        (clk_rst_n),
    .ready_rst_n  (ready_rst_n),
    .test_se      (test_se),
    .chain_shift  (chain_shift),
    .advance      (region_advance[0]),
    .accept_open  (accept_open),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .act_data     (act_data),
    .act_wset     (act_wset),
    .wt_valid     (wt_valid),
    .wt_ready     (wt_ready),
    .wt_data      (wt_data),
    .wt_addr      (wt_addr),
    .vector_valid (vector_valid),
    .vector_wset  (vector_wset),
    .vector_data  (vector_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_addr    (beat_addr)
  );

  ct_skew_spine u_skew_spine (
    .clk            (core_clk),
    .rst_n          (clk_rst_n),
    .test_se        (test_se),
    .chain_shift    (chain_shift),
    .advance        (region_advance),
    .clamps_open    (clamps_open),
    .test_mode      (test_mode),
    .vector_valid   (vector_valid),
    .vector_wset    (vector_wset),
    .vector_data    (vector_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_addr      (beat_addr),
    .tile_act       (tile_act),
    .tile_act_valid (tile_act_valid),
    .tile_act_wset  (tile_act_wset),
    .tile_wt_data   (tile_wt_data),
    .tile_wt_we     (tile_wt_we),
    .tile_wt_set    (tile_wt_set),
    .tile_wt_index  (tile_wt_index),
    .east_valid     (east_valid),
    .psum_clamp_en  (psum_clamp_en),
    .busy           (pipe_busy)
  );

  ct_stall u_stall (
    .clk            (core_clk),
    .rst_n          (clk_rst_n),
    .test_se        (test_se),
    .chain_shift    (chain_shift),
    .queue_low      (queue_low),
    .tile_advance   (tile_advance),
    .region_advance (region_advance)
  );

  // tiles
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [255:0] psum_in;
    logic ring_in;

    // partial sums pass straight from tile to tile, the ring through the
    // west neighbour's clamp
    if (t == 0) begin : g_first
      assign psum_in = '0;
      assign ring_in = 1'b0;
    end else begin : g_next
      assign psum_in = tile_psum_out[t - 1];
      assign ring_in = clamped_ring_out[t - 1];
    end

    ct_tile u_tile (
      .psum_in        (psum_in),
      .act_in         (tile_act[t]),
      .act_valid      (tile_act_valid[t]),
      .act_wset       (tile_act_wset[t]),
      .wt_data        (tile_wt_data[t]),
      .wt_we          (tile_wt_we[t]),
      .wt_set         (tile_wt_set[t]),
      .wt_index       (tile_wt_index[t]),
      .chan_in        (tile_chan_in[t]),
      .chan_win_in    (tile_win_in[t]),
      .ring_in        (ring_in),
      .psum_out       (tile_psum_out[t]),
      .chan_out       (tile_chan_out[t]),
      .chan_win_out   (tile_win_out[t]),
      .ring_out       (tile_ring_out[t]),
      .clk            (core_clk),
      .rst_n          (tile_rst_n[t]),
      .advance        (tile_advance[t]),
      .test_mode      (test_mode),
      .test_se        (test_se),
      .test_daisy     (test_daisy),
      .test_mask_load (tile_mask_load),
      .test_ring_load (ring_load)
    );

    ct_clamp #(
      .WIDTH (10)
    ) u_clamp_test (
      .enable  (test_mode),
      .data    ({tile_ring_out[t], tile_win_out[t], tile_chan_out[t]}),
      .clamped ({clamped_ring_out[t], clamped_win_out[t], clamped_chan_out[t]})
    );
  end

  ct_clamp #(
    .WIDTH (256)
  ) u_clamp_psum (
    .enable  (psum_clamp_en),
    .data    (tile_psum_out[7]),
    .clamped (result)
  );

  ct_output_queue u_output_queue (
    .clk           (core_clk),
    .rst_n         (clk_rst_n),
    .test_se       (test_se),
    .chain_shift   (chain_shift),
    .advance       (region_advance[9]),
    .east_valid    (east_valid),
    .result        (result),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .queue_low     (queue_low),
    .queue_empty   (queue_empty)
  );

  // test
  for (genvar c = 0; c < 8; c++) begin : g_chain
    ct_scan_link u_scan_link (
      .scan_in  (chan_in[c]),
      .scan_out (chain_out[c])
    );
  end

  ct_channel_fabric u_channel_fabric (
    .tclk           (tclk),
    .core_clk       (core_clk),
    .rst_n          (tclk_rst_n),
    .test_mode      (test_mode),
    .test_se        (test_se),
    .test_daisy     (test_daisy),
    .group          (test_group),
    .observe        (test_observe),
    .mask_load      (test_mask_load),
    .top_chains     (top_chains),
    .shift_len      (shift_len),
    .chan_in        (chan_in),
    .chan_out       (chan_out),
    .chain_out      (chain_out),
    .tile_chan_out  (clamped_chan_out),
    .tile_win_out   (clamped_win_out),
    .tile_chan_in   (tile_chan_in),
    .tile_win_in    (tile_win_in),
    .test_mask_load (tile_mask_load)
  );

  ct_compare_ring u_compare_ring (
    .clk       (core_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .ring_east (clamped_ring_out[7]),
    .ring_load (ring_load),
    .fail      (fail)
  );

endmodule
