`timescale 1ns/1ps

module ct_cluster_tb;

  import ct_model_pkg::*;

  localparam realtime SAMPLE_LEAD = 0.010;
  localparam realtime CLK_DRIVE = 0.100;
  localparam realtime TCLK_HALF = 2.0;
  localparam realtime TCLK_DRIVE = 1.0;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_DRIVE = 1.0;
  localparam realtime WATCHDOG_NS = 100_000.0;
  localparam realtime POWER_ON_NS = 0.100;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TEST_ADDRESS = 12'h00C;
  localparam logic [11:0] FAIL_ADDRESS = 12'h010;

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 4'(DEPTH), 4'd7};
  localparam logic [31:0] TEST_FIELDS = 32'h00FF_37FF;
  localparam logic [31:0] TEST_RESET = 32'h0000_00FF;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0037;
  localparam logic [31:0] STATUS_ON = 32'h0000_0033;

  localparam int STATE_OFF = 0;
  localparam int STATE_UP_WAIT = 1;
  localparam int STATE_UP_RUN = 2;
  localparam int STATE_ON = 3;
  localparam int STATE_DOWN_DRAIN = 4;
  localparam int STATE_DOWN_WAIT = 5;

  // a vector enters the result queue at the 20th advancing edge after its own
  localparam int LATENCY = 20;
  localparam int QUEUE_LIMIT = 4;
  localparam int RELEASE_MIN = 18;
  localparam int RELEASE_MAX = 32;

  // clocks
  logic clk = 0;
  logic tclk = 0;
  logic pclk = 0;
  bit tclk_run = 1;
  event clk_sample;
  event tclk_sample;
  event pclk_sample;
  longint clk_edges = 0;
  longint tclk_edges = 0;
  longint pclk_edges = 0;
  int clk_high_ps = 454;
  int clk_low_ps = 455;

  // ports
  logic rst_n = 1;
  logic trst_n = 1;
  logic presetn = 1;
  logic act_valid = 0;
  logic act_ready;
  logic [ACT_WIDTH-1:0] act_data = '0;
  logic act_wset = 0;
  logic wt_valid = 0;
  logic wt_ready;
  logic [63:0] wt_data = '0;
  logic [6:0] wt_addr = '0;
  logic res_valid;
  logic res_ready = 0;
  logic [255:0] res_data;
  logic [7:0] chan_in = '0;
  logic [7:0] chan_out;
  logic test_mode = 0;
  logic test_se = 0;
  logic test_daisy = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_req;
  logic pwr_good = 0;

  ct_cluster dut (
    .clk         (clk),
    .tclk        (tclk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .trst_n      (trst_n),
    .presetn     (presetn),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .act_wset    (act_wset),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .wt_data     (wt_data),
    .wt_addr     (wt_addr),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .chan_in     (chan_in),
    .chan_out    (chan_out),
    .test_mode   (test_mode),
    .test_se     (test_se),
    .test_daisy  (test_daisy),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_req     (pwr_req),
    .pwr_good    (pwr_good)
  );

  // clock generators, each with a sample point just ahead of its rising edge
  initial begin
    real period_ns;
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
      clk_high_ps = period_ps / 2;
      clk_low_ps = period_ps - clk_high_ps;
    end
    forever begin
      #(real'(clk_low_ps) / 1000.0 - SAMPLE_LEAD);
      ->clk_sample;
      #(SAMPLE_LEAD);
      clk = 1;
      clk_edges++;
      #(real'(clk_high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    forever begin
      wait (tclk_run);
      #(TCLK_HALF - SAMPLE_LEAD);
      ->tclk_sample;
      #(SAMPLE_LEAD);
      tclk = 1;
      tclk_edges++;
      #(TCLK_HALF);
      tclk = 0;
    end
  end

  initial begin
    forever begin
      #(PCLK_HALF - SAMPLE_LEAD);
      ->pclk_sample;
      #(SAMPLE_LEAD);
      pclk = 1;
      pclk_edges++;
      #(PCLK_HALF);
      pclk = 0;
    end
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    report_error(errors, clk_edges, message);
  endfunction

  // Functions marked no_inline_task are compiled once instead of at every
  // call, which keeps the bench's build short. They reach the bench's state
  // only through their arguments, because Verilator rejects an out-of-line
  // function that reads a module variable.
  function automatic void report_error(int count, longint clock_edge, string message);
    /* verilator no_inline_task */
    if (count <= 20)
      $display("BENCH FAIL at %t (clk edge %0d): %s", $realtime, clock_edge, message);
    if (count == 20) begin
      $display("BENCH FAIL: stopped after %0d errors", count);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired at %t", $realtime);
    $finish;
  end

  function automatic void note(string message);
    $display("%t: %s", $realtime, message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [ACT_WIDTH-1:0] random_vector();
    logic [ACT_WIDTH-1:0] vector;
    for (int i = 0; i < ACT_WIDTH / 32; i++)
      vector[32*i +: 32] = $urandom;
    return vector;
  endfunction

  function automatic logic [63:0] random_beat_data();
    return {$urandom, $urandom};
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(CLK_DRIVE);
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
    #(CLK_DRIVE);
  endtask

  // functional model and checks on clk
  typedef enum int {CLOSED, OPENING, OPEN, LOOSE} acceptance_t;

  typedef struct {
    logic [255:0] data;
    bit known;
    int number;
  } expected_t;

  acceptance_t acceptance = CLOSED;
  bit functional_checks = 0;
  bit reset_seen = 0;
  int reset_edges = 0;
  bit pipe [LATENCY] = '{default: 0};
  int occupancy = 0;
  int occupancy_after [3] = '{0, 0, 0};
  expected_t expected_results [$];
  int vectors_accepted = 0;
  int results_delivered = 0;
  int beats_accepted = 0;
  int stalled_edges = 0;
  int same_edge_pairs = 0;
  int largest_occupancy = 0;
  bit act_fire = 0;
  bit wt_fire = 0;
  bit res_fire = 0;
  bit res_held = 0;
  logic [255:0] held_data = '0;
  bit release_window = 0;
  int release_edges = 0;

  // age counts the edges that advanced since the beat's own, and exact is
  // cleared by test mode
  typedef struct {
    logic [6:0] address;
    int age;
    bit exact;
    logic [63:0] previous;
    bit previous_known;
  } beat_in_flight_t;

  beat_in_flight_t beats_in_flight [$];
  int uncertain_weights = 0;
  int beats_lost = 0;
  int vectors_lost = 0;

  // power and APB knowledge
  bit power_checks = 0;
  bit control_power_on = 0;
  bit state_on_known = 0;
  bit power_up_requested = 0;
  bit power_down_requested = 0;
  bit cold_reset_active = 0;
  bit pwr_req_hold = 0;
  int pwr_req_rises = 0;
  int pwr_req_falls = 0;
  int presetn_edges = 100;
  int presetn_low_edges = 0;
  realtime regulator_up_ns = 300.0;
  realtime regulator_down_ns = 400.0;
  bit power_down_begun = 0;
  bit observed_states [6] = '{default: 0};

  function automatic bit pipeline_empty();
    foreach (pipe[p])
      if (pipe[p])
        return 0;
    return occupancy == 0 && expected_results.size() == 0;
  endfunction

  // A beat for tile t is written at the 2t + 3rd advancing edge after its
  // own. The first edge after rst_n asserts still counts if it advances, and
  // a beat short of its count is lost, so its weight goes back to the value
  // before it. Beats are undone newest first.
  function automatic void clear_pipeline(bit advance);
    bit [TILE_COUNT-1:0][1:0][DEPTH-1:0] settled = '0;
    for (int i = beats_in_flight.size() - 1; i >= 0; i--) begin
      beat_in_flight_t beat = beats_in_flight[i];
      int tile = beat_tile(beat.address);
      int set = beat_set(beat.address);
      int index = beat_index(beat.address);
      if (index < DEPTH && !settled[tile][set][index]) begin
        if (!beat.exact) begin
          weight_known[tile][set][index] = 0;
          uncertain_weights++;
        end else if (beat.age + int'(advance) < 2 * tile + 3) begin
          for (int l = 0; l < LANE_COUNT; l++)
            weight[tile][set][l][index] = beat.previous[8*l +: 8];
          weight_known[tile][set][index] = beat.previous_known;
          beats_lost++;
        end else begin
          settled[tile][set][index] = 1;
        end
      end
    end
    beats_in_flight.delete();
    vectors_lost += expected_results.size();
    foreach (pipe[p])
      pipe[p] = 0;
    occupancy = 0;
    occupancy_after = '{0, 0, 0};
    expected_results.delete();
    res_held = 0;
  endfunction

  function automatic string lane_difference(logic [255:0] seen, logic [255:0] wanted);
    for (int l = 0; l < LANE_COUNT; l++)
      if (seen[32*l +: 32] !== wanted[32*l +: 32])
        return $sformatf("lane %0d is %h, expected %h", l, seen[32*l +: 32], wanted[32*l +: 32]);
    return "no lane differs";
  endfunction

  always @(clk_sample) begin
    bit in_reset;
    bit advance;
    bit ready;
    bit write;
    in_reset = !rst_n || reset_seen;
    reset_seen = 0;
    ready = act_ready === 1'b1;
    act_fire = act_valid && ready;
    wt_fire = wt_valid && wt_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready;

    if (functional_checks) begin
      if (act_ready !== wt_ready)
        fail($sformatf("act_ready %b and wt_ready %b differ", act_ready, wt_ready));

      if (in_reset) begin
        if (act_ready !== 1'b0 || wt_ready !== 1'b0)
          fail("ready is high at an edge while rst_n is asserted");
        if (reset_edges > 0 && res_valid !== 1'b0)
          fail("res_valid is still high after an edge in reset");
        clear_pipeline(occupancy_after[2] <= 1);
        acceptance = CLOSED;
        release_window = 0;
        reset_edges++;
      end else begin
        reset_edges = 0;

        if (pwr_req !== 1'b1 || pwr_good !== 1'b1) begin
          if (ready)
            fail("ready is high while the tiles are not powered");
          if (res_valid !== 1'b0)
            fail("res_valid is high while the tiles are not powered");
        end
        if (power_down_begun && ready)
          fail("ready is high after the power-down has begun");

        advance = occupancy_after[2] <= 1;
        case (acceptance)
          CLOSED:
            if (ready)
              fail("ready is high while the tiles are not running");
          OPENING:
            if (ready) begin
              if (!advance)
                fail("ready rose while the pipeline is stalled");
              if (release_window && (release_edges < RELEASE_MIN || release_edges > RELEASE_MAX))
                fail($sformatf("act_ready rose %0d cycles after rst_n rose, outside %0d to %0d",
                               release_edges, RELEASE_MIN, RELEASE_MAX));
              release_window = 0;
              acceptance = OPEN;
            end else if (release_window && release_edges > RELEASE_MAX) begin
              fail($sformatf("act_ready still low %0d cycles after rst_n rose", release_edges));
              release_window = 0;
            end
          OPEN:
            if (ready != advance)
              fail($sformatf("ready is %b but the stall rule gives advance %b (occupancy %0d three edges ago)",
                             ready, advance, occupancy_after[2]));
          LOOSE:
            if (ready && !advance)
              fail("ready is high while the pipeline is stalled");
        endcase
        release_edges++;

        if (res_held) begin
          if (res_valid !== 1'b1)
            fail("res_valid fell before the result was taken");
          else if (res_data !== held_data)
            fail("res_data changed while res_ready was low");
        end
        if (res_valid !== (occupancy > 0))
          fail($sformatf("res_valid is %b with %0d results in the queue", res_valid, occupancy));

        if (res_fire) begin
          if (expected_results.size() == 0) begin
            fail("a result came out with no vector outstanding");
          end else begin
            expected_t head;
            head = expected_results.pop_front();
            if (head.known && res_data !== head.data)
              fail($sformatf("result of vector %0d is wrong: %s", head.number, lane_difference(res_data, head.data)));
            results_delivered++;
          end
        end

        // a beat at the same edge as a vector applies to it
        if (wt_fire) begin
          beat_in_flight_t beat;
          beat.address = wt_addr;
          beat.age = -1;
          beat.exact = 1;
          beat.previous = '0;
          beat.previous_known = 0;
          if (beat_index(wt_addr) < DEPTH) begin
            for (int l = 0; l < LANE_COUNT; l++)
              beat.previous[8*l +: 8] = weight[beat_tile(wt_addr)][beat_set(wt_addr)][l][beat_index(wt_addr)];
            beat.previous_known = weight_known[beat_tile(wt_addr)][beat_set(wt_addr)][beat_index(wt_addr)];
          end
          write_beat(wt_addr, wt_data);
          beats_in_flight.push_back(beat);
          beats_accepted++;
        end
        if (act_fire) begin
          expected_t entry;
          entry.data = result(act_data, act_wset, entry.known);
          entry.number = vectors_accepted;
          expected_results.push_back(entry);
          vectors_accepted++;
          if (wt_fire)
            same_edge_pairs++;
        end

        write = 0;
        if (advance) begin
          write = pipe[LATENCY-1];
          for (int p = LATENCY - 1; p > 0; p--)
            pipe[p] = pipe[p-1];
          pipe[0] = act_fire;
          foreach (beats_in_flight[i])
            beats_in_flight[i].age++;
          while (beats_in_flight.size() > 0 && beats_in_flight[0].age >= LATENCY)
            void'(beats_in_flight.pop_front());
        end else begin
          stalled_edges++;
        end
        occupancy = occupancy + int'(write) - int'(res_fire);
        if (occupancy > largest_occupancy)
          largest_occupancy = occupancy;
        if (occupancy > QUEUE_LIMIT)
          fail($sformatf("model error: occupancy %0d", occupancy));
        occupancy_after[2] = occupancy_after[1];
        occupancy_after[1] = occupancy_after[0];
        occupancy_after[0] = occupancy;

        res_held = res_valid === 1'b1 && !res_ready;
        held_data = res_data;
      end
    end
  end

  // rst_n alone resets the clk side and the tiles, keeps the weights
  always @(negedge rst_n) begin
    reset_seen = 1;
    if (!test_mode)
      reset_tile_tests();
  end

  always @(posedge rst_n) begin
    if (functional_checks && control_power_on) begin
      acceptance = OPENING;
      release_window = state_on_known;
      release_edges = 0;
    end
  end

  // pclk checks
  always @(pclk_sample) begin
    if (!presetn) begin
      if (presetn_low_edges > 0 && power_checks && apb_pready !== 1'b0)
        fail("apb_pready is high while presetn is asserted");
      presetn_low_edges++;
      presetn_edges = 0;
    end else begin
      presetn_low_edges = 0;
      if (presetn_edges < 100)
        presetn_edges++;
    end
    if (pwr_req_hold && pwr_req !== 1'b1)
      fail("pwr_req fell on a reset of one domain alone");
  end

  // TEST in test mode
  // The write completes at the pclk edge after this sample, and no tclk edge
  // may come within one tclk period of it.
  bit test_written = 0;
  realtime test_write_ns = 0.0;
  int test_mode_writes = 0;

  always @(pclk_sample) begin
    if (test_mode === 1'b1 && apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1
        && apb_paddr[11:2] == TEST_ADDRESS[11:2]) begin
      if (test_se !== 1'b1)
        fail("TEST was written in test mode with test_se low");
      test_written = 1;
      test_write_ns = $realtime + SAMPLE_LEAD;
      test_mode_writes++;
    end
  end

  always @(posedge tclk) begin
    if (test_written && $realtime - test_write_ns < 2 * TCLK_HALF) begin
      fail($sformatf("tclk rose %.3f ns after a write of TEST in test mode, less than one period",
                     $realtime - test_write_ns));
      test_written = 0;
    end
  end

  // tclk stopped in capture
  // The capture constraints give paths from tclk registers into the core
  // the same five clk periods as the scan-enable net, because tclk is
  // stopped low from before test_se falls until it rises again.
  always @(posedge tclk) begin
    if (test_mode === 1'b1 && test_se !== 1'b1)
      fail("tclk rose in test mode with test_se low");
  end

  always @(posedge pwr_req) begin
    if (power_checks) begin
      if (pwr_good)
        fail("pwr_req rose while pwr_good was still high");
      if (!power_up_requested)
        fail("pwr_req rose with no power-up requested");
    end
    power_up_requested = 0;
    pwr_req_rises++;
    forget_weights();
    reset_tile_tests();
  end

  always @(negedge pwr_req) begin
    if (power_checks) begin
      if (!power_down_requested)
        fail("pwr_req fell with no power-down requested");
      if (!cold_reset_active && !pipeline_empty())
        fail($sformatf("pwr_req fell with %0d results still to deliver", expected_results.size()));
    end
    power_down_requested = 0;
    pwr_req_falls++;
  end

  // regulator, pwr_good follows pwr_req after a delay
  // A delay of zero still leaves 1 ps, so that the check on the rise of
  // pwr_req sees pwr_good as it was.
  initial begin
    forever begin
      bit target;
      realtime delay_ns;
      wait ((pwr_req === 1'b1) != pwr_good);
      target = pwr_req === 1'b1;
      delay_ns = target ? regulator_up_ns : regulator_down_ns;
      if (delay_ns < 0.001)
        delay_ns = 0.001;
      fork
        #(delay_ns);
        wait ((pwr_req === 1'b1) != target);
      join_any
      disable fork;
      if ((pwr_req === 1'b1) == target)
        pwr_good = target;
    end
  end

  // test logic model on tclk
  tile_test_t tile_test [TILE_COUNT];
  chain_shape_t chain_shape [TILE_COUNT] = '{default: '0};
  logic [7:0] tile_channel [TILE_COUNT];
  logic [7:0] tile_channel_known [TILE_COUNT];
  logic tile_window [TILE_COUNT];
  logic [7:0] fabric_channel = '0;
  logic fabric_enable = 0;
  int window_count = 0;
  logic [7:0] observed_channel = '0;
  logic [7:0] observed_known = '0;
  bit trst_first = 0;
  bit trst_second = 0;
  bit tiles_lost = 0;
  bit channel_checks = 0;
  int channel_compares = 0;
  logic [7:0] channel_history [$];

  logic [7:0] test_group = 8'hFF;
  logic [2:0] test_observe = '0;
  logic test_mask_load = 0;
  logic test_top_chains = 0;
  logic [7:0] test_shift_length = '0;
  bit test_register_moving = 0;

  // chain calibration
  localparam int CALIBRATION_SAMPLES = 16;
  localparam int CALIBRATION_SHIFTS = 4096;

  typedef struct {
    bit valid;
    int tile;
    int pass;
    int shifts;
  } sample_tag_t;

  typedef struct {
    int tile;
    int pass;
    int shifts;
    logic [3:0] response;
  } calibration_sample_t;

  bit chains_calibrated = 0;
  bit calibrating = 0;
  int calibration_pass = -1;
  int calibration_shifts [TILE_COUNT] = '{default: 0};
  logic [CHAIN_COUNT-1:0] calibration_inputs [TILE_COUNT][CALIBRATION_SHIFTS];
  logic [CHAIN_COUNT-1:0] calibration_chains [$];
  calibration_sample_t calibration_samples [$];
  sample_tag_t tile_channel_tag [TILE_COUNT];
  sample_tag_t observed_tag = '{0, 0, 0, 0};

  // chains whose shape differs between tiles, and chains that hold flip-flops
  logic [CHAIN_COUNT-1:0] unmatched_chains = '0;
  logic [CHAIN_COUNT-1:0] flop_chains = '0;

  function automatic void reset_tile_tests();
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_test[t] = TILE_TEST_RESET;
      tile_channel[t] = '0;
      tile_channel_known[t] = '0;
      tile_window[t] = 0;
      tile_channel_tag[t] = '{0, 0, 0, 0};
    end
  endfunction

  function automatic void forget_chains();
    forget_tiles(tile_test);
  endfunction

  function automatic void forget_tiles(ref tile_test_t tiles [TILE_COUNT]);
    /* verilator no_inline_task */
    for (int t = 0; t < TILE_COUNT; t++)
      tiles[t] = tile_forget(tiles[t]);
  endfunction

  // In daisy mode tile 0 takes chan_in and its window straight from the
  // fabric, with no register. The window counts core clock edges with
  // test_se high, and every other core clock edge clears it.
  function automatic logic tile_window_in(int t);
    if (test_top_chains)
      return t > 0 && test_daisy ? tile_window[t-1] : 1'b0;
    if (!test_daisy)
      return fabric_enable && test_group[t];
    if (t == 0)
      return test_se === 1'b1 && window_count < int'(test_shift_length);
    return tile_window[t-1];
  endfunction

  function automatic logic [7:0] tile_channel_in(int t);
    if (!test_daisy)
      return fabric_channel;
    return t == 0 ? chan_in : tile_channel[t-1];
  endfunction

  function automatic logic [7:0] tile_known_in(int t);
    if (tiles_lost)
      return '0;
    if (!test_daisy)
      return test_group[t] && !test_top_chains ? 8'hFF : 8'h0F;
    return t == 0 ? 8'hFF : tile_channel_known[t-1];
  endfunction

  // one tile stepped in place
  function automatic void step_tile(ref tile_test_t tile, input chain_shape_t shape, input logic [7:0] channels,
                                    input logic mask_load);
    /* verilator no_inline_task */
    tile = tile_step(tile, shape, channels, mask_load);
  endfunction

  // one core clock edge of every tile, with a step only where asked
  function automatic void tile_edge(bit step);
    logic [7:0] channel_next [TILE_COUNT];
    logic [7:0] known_next [TILE_COUNT];
    logic window_next [TILE_COUNT];
    sample_tag_t tag_next [TILE_COUNT];
    for (int t = 0; t < TILE_COUNT; t++) begin
      logic [7:0] channels = tile_channel_in(t);
      logic [7:0] response_known;
      window_next[t] = tile_window_in(t);
      channel_next[t] = tile_channel_out(tile_test[t], chain_shape[t], channels, test_daisy, response_known);
      known_next[t] = tile_known_in(t) & response_known;
      tag_next[t] = '{calibrating && !test_mask_load && !test_daisy, t, calibration_pass, calibration_shifts[t]};
      if (calibrating)
        calibration_inputs[t][calibration_shifts[t]] = phase_shifter(tile_test[t].decompressor);
      if (step && window_next[t]) begin
        step_tile(tile_test[t], chain_shape[t], channels, test_mask_load);
        if (calibrating && !test_mask_load) begin
          if (calibration_shifts[t] == CALIBRATION_SHIFTS - 1)
            fail("chain calibration ran out of room");
          else
            calibration_shifts[t]++;
        end
      end
    end
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_channel[t] = channel_next[t];
      tile_channel_known[t] = known_next[t];
      tile_window[t] = window_next[t];
      tile_channel_tag[t] = tag_next[t];
    end
  endfunction

  always @(negedge trst_n) begin
    trst_first = 0;
    trst_second = 0;
    if (test_mode)
      tiles_lost = 1;
  end

  always @(tclk_sample) begin
    bit fabric_reset;
    bit core;
    int source;
    fabric_reset = !trst_second;
    core = test_mode && test_se;

    if (channel_checks && observed_known != 0) begin
      channel_compares++;
      if (((chan_out ^ observed_channel) & observed_known) != 0) begin
        string note;
        note = "";
        foreach (channel_history[i])
          if (i > 0 && ((chan_out ^ channel_history[i]) & observed_known) == 0 && note == "")
            note = $sformatf(", which the model had %0d tclk cycles earlier", i);
        fail($sformatf("chan_out is %h, expected %h (bits %h checked)%s", chan_out, observed_channel, observed_known, note));
      end
    end
    if (observed_tag.valid)
      calibration_samples.push_back('{observed_tag.tile, observed_tag.pass, observed_tag.shifts, chan_out[3:0]});

    source = test_daisy ? TILE_COUNT - 1 : int'(test_observe);
    observed_tag.valid = 0;
    if (fabric_reset) begin
      observed_channel = '0;
      observed_known = 8'hFF;
    end else if (test_top_chains) begin
      observed_known = '0;
    end else if (!test_mode) begin
      observed_channel = '0;
      observed_known = 8'hFF;
    end else begin
      observed_channel = tile_channel[source];
      observed_known = tile_channel_known[source];
      observed_tag = tile_channel_tag[source];
    end

    // outside test mode TEST may change at the pclk edge that ends a write, so
    // chan_out is not checked across the write
    if (test_register_moving)
      observed_known = '0;
    channel_history.push_front(observed_channel);
    if (channel_history.size() > 12)
      void'(channel_history.pop_back());

    if (core) begin
      tile_edge(1);
      if (window_count < 1000)
        window_count++;
    end else if (!test_mode) begin
      for (int t = 0; t < TILE_COUNT; t++) begin
        tile_window[t] = 0;
        tile_channel_known[t] = '0;
      end
    end

    if (fabric_reset) begin
      fabric_channel = '0;
      fabric_enable = 0;
    end else begin
      fabric_channel = chan_in;
      fabric_enable = test_se;
    end
    trst_second = trst_first;
    trst_first = trst_n;
  end

  // APB master
  // Transfers asked for by concurrent processes take turns in the order
  // asked. On netlists the STATUS reads during shift in power_down_in_test
  // otherwise meet the TEST writes of a chain flush and corrupt both.
  int apb_tickets = 0;
  int apb_turn = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit aligned = 0);
    int waits = 0;
    int ticket = apb_tickets;
    bit queued = apb_turn != ticket;
    bit test_write;
    bit restart;
    apb_tickets++;
    wait (apb_turn == ticket);

    // in test mode TEST is written with tclk stopped, and tclk runs again no
    // sooner than one period after the edge that completes the write
    test_write = write && address[11:2] == TEST_ADDRESS[11:2] && test_mode;
    restart = test_write && tclk_run;
    if (restart)
      stop_tclk();
    if (!aligned || queued) begin
      @(posedge pclk);
      #(PCLK_DRIVE);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_penable = 1;
    forever begin
      @(pclk_sample);
      if (apb_pready === 1'b1)
        break;
      waits++;
      // the presetn synchronizer may hold the slave for two edges after release
      if (presetn_edges > 3 || waits > 4) begin
        fail($sformatf("apb_pready low in the access phase to %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_turn++;
    if (test_write) begin
      #(TCLK_HALF);
      if (restart)
        tclk_run = 1;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 0);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1, address, data, ignored, error);
    if (error != error_expected)
      fail($sformatf("write to %h gave apb_pslverr %b", address, error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
    bit error;
    apb_transfer(0, address, '0, data, error);
    if (error != error_expected)
      fail($sformatf("read of %h gave apb_pslverr %b", address, error));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] fields = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & fields) !== (expected & fields))
      fail($sformatf("register %h reads %h, expected %h in the bits %h", address, data, expected, fields));
  endtask

  task automatic write_test_register(logic [7:0] group, logic [2:0] observe, logic mask_load,
                                     logic top_chains, logic [7:0] shift_length);
    test_register_moving = 1;
    apb_write(TEST_ADDRESS, {8'h00, shift_length, 2'b00, top_chains, mask_load, 1'b0, observe, group});
    test_group = group;
    test_observe = observe;
    test_mask_load = mask_load;
    test_top_chains = top_chains;
    test_shift_length = shift_length;
    test_register_moving = 0;
  endtask

  // power control
  task automatic write_control(logic power_on);
    if (power_on)
      power_up_requested = 1;
    else
      power_down_requested = 1;
    apb_write(CONTROL_ADDRESS, {31'h0, power_on});
    control_power_on = power_on;
    if (power_on) begin
      if (acceptance == CLOSED && rst_n)
        acceptance = OPENING;
    end else begin
      state_on_known = 0;
      release_window = 0;
      if (acceptance != CLOSED)
        acceptance = LOOSE;
    end
  endtask

  task automatic wait_for_state(int target, int limit_ns = 6000);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      int state;
      apb_read(STATUS_ADDRESS, status);
      state = int'(status[2:0]);
      if (state > STATE_DOWN_WAIT) begin
        fail($sformatf("STATUS.STATE reads %0d", state));
      end else begin
        observed_states[state] = 1;
        // a power-up under way completes even when POWER_ON has fallen since
        if (rst_n && (state == STATE_OFF || state == STATE_DOWN_WAIT))
          acceptance = control_power_on ? OPENING : CLOSED;
        if (rst_n && state == STATE_UP_WAIT)
          acceptance = control_power_on ? OPENING : LOOSE;
      end
      if (state == target)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS.STATE stays at %0d, waiting for %0d", state, target));
        break;
      end
    end
    if (target == STATE_ON) begin
      state_on_known = 1;
      apb_check(STATUS_ADDRESS, STATUS_ON, STATUS_FIELDS);
    end
  endtask

  task automatic wait_for_acceptance();
    for (int i = 0; i < 400 && acceptance != OPEN; i++)
      next_cycle();
    if (acceptance != OPEN)
      fail("acceptance did not open");
  endtask

  task automatic power_up();
    write_control(1);
    wait_for_state(STATE_ON);
    wait_for_acceptance();
  endtask

  task automatic power_down();
    write_control(0);
    wait_for_state(STATE_OFF);
    apb_check(STATUS_ADDRESS, 32'h0, STATUS_FIELDS);
  endtask

  // every clock runs through the cold reset, and tclk stops after it
  task automatic cold_reset();
    tclk_run = 1;
    cold_reset_active = 1;
    power_down_requested = 1;
    rst_n = 0;
    presetn = 0;
    if (!power_checks)
      trst_n = 0;
    acceptance = CLOSED;
    act_valid = 0;
    wt_valid = 0;
    res_ready = 1;
    repeat (2) @(posedge pclk);
    functional_checks = 1;
    power_checks = 1;
    control_power_on = 0;
    state_on_known = 0;
    reset_tile_tests();
    forget_weights();
    repeat (4) @(posedge pclk);
    #(3.0);
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    repeat (4) @(posedge pclk);
    cold_reset_active = 0;
    stop_tclk();
  endtask

  // traffic source and sink
  bit traffic_on = 0;
  bit traffic_new = 0;
  bit sink_own = 0;
  int act_percent = 100;
  int wt_percent = 0;
  int ready_percent = 100;
  int wide_index_percent = 0;
  int fixed_set = -1;
  int fixed_beat_set = -1;

  function automatic logic [6:0] random_beat_address();
    int index = chance(wide_index_percent) ? $urandom_range(7) : $urandom_range(DEPTH - 1);
    int set = fixed_beat_set < 0 ? $urandom_range(1) : fixed_beat_set;
    return beat_address($urandom_range(TILE_COUNT - 1), set, index);
  endfunction

  initial begin
    forever begin
      next_cycle();
      if (traffic_on) begin
        if (act_fire || !act_valid) begin
          act_valid = traffic_new && chance(act_percent);
          if (act_valid) begin
            act_data = random_vector();
            act_wset = fixed_set < 0 ? 1'($urandom_range(1)) : 1'(fixed_set);
          end
        end
        if (wt_fire || !wt_valid) begin
          wt_valid = traffic_new && chance(wt_percent);
          if (wt_valid) begin
            wt_addr = random_beat_address();
            wt_data = random_beat_data();
          end
        end
        if (!sink_own)
          res_ready = chance(ready_percent);
      end
    end
  end

  task automatic start_traffic(int act, int wt, int ready);
    act_percent = act;
    wt_percent = wt;
    ready_percent = ready;
    traffic_new = 1;
    traffic_on = 1;
  endtask

  // An operand still offered when patience runs out is withdrawn, which is an
  // error unless the caller expects the ports to be closed (tiles off).
  task automatic stop_traffic(int patience = 200, bit ports_closed = 0);
    traffic_new = 0;
    next_cycle();
    for (int i = 0; i < patience && (act_valid || wt_valid); i++)
      next_cycle();
    if (ports_closed) begin
      if (act_ready === 1'b1 || wt_ready === 1'b1)
        fail("traffic stopped on closed ports, but ready is high");
    end else begin
      if (act_valid && !act_fire)
        fail($sformatf("traffic stopped after %0d cycles with a vector still offered", patience + 1));
      if (wt_valid && !wt_fire)
        fail($sformatf("traffic stopped after %0d cycles with a weight beat still offered", patience + 1));
    end
    traffic_on = 0;
    act_valid = 0;
    wt_valid = 0;
    res_ready = 1;
  endtask

  task automatic wait_drained(int patience = 400);
    res_ready = 1;
    for (int i = 0; i < patience && !pipeline_empty(); i++)
      next_cycle();
    if (!pipeline_empty())
      fail($sformatf("%0d results never came out", expected_results.size()));
  endtask

  task automatic offer_vector(logic [ACT_WIDTH-1:0] vector, logic set);
    act_valid = 1;
    act_data = vector;
    act_wset = set;
    for (int i = 0; i < 400; i++) begin
      next_cycle();
      if (act_fire)
        break;
    end
    if (!act_fire)
      fail("a vector was never accepted");
    act_valid = 0;
  endtask

  task automatic offer_beat(logic [6:0] address, logic [63:0] data);
    wt_valid = 1;
    wt_addr = address;
    wt_data = data;
    for (int i = 0; i < 400; i++) begin
      next_cycle();
      if (wt_fire)
        break;
    end
    if (!wt_fire)
      fail("a weight beat was never accepted");
    wt_valid = 0;
  endtask

  // zero activations against unknown weights, so the result is still known
  function automatic logic [ACT_WIDTH-1:0] vector_on_known_weights(logic set);
    logic [ACT_WIDTH-1:0] vector = random_vector();
    for (int t = 0; t < TILE_COUNT; t++)
      for (int k = 0; k < DEPTH; k++)
        if (!weight_known[t][set][k])
          vector[8*(DEPTH*t + k) +: 8] = 8'h00;
    return vector;
  endfunction

  task automatic reload_unknown_weights();
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < TILE_COUNT; t++)
        for (int k = 0; k < DEPTH; k++)
          if (!weight_known[t][s][k])
            offer_beat(beat_address(t, s, k), random_beat_data());
  endtask

  task automatic load_weights();
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < TILE_COUNT; t++)
        for (int k = 0; k < DEPTH; k++)
          offer_beat(beat_address(t, s, k), random_beat_data());
  endtask

  task automatic check_fail_register(logic [7:0] expected);
    repeat (4) @(posedge pclk);
    apb_check(FAIL_ADDRESS, {24'h0, expected});
  endtask

  // test mode sequences; tclk is stopped low whenever test_se changes
  task automatic stop_tclk();
    if (tclk_run) begin
      @(posedge tclk);
      tclk_run = 0;
      @(negedge tclk);
    end
    #(1.0);
  endtask

  task automatic enter_test(logic daisy);
    stop_tclk();
    functional_checks = 0;
    foreach (beats_in_flight[i])
      if (beats_in_flight[i].age < 2 * beat_tile(beats_in_flight[i].address) + 3)
        beats_in_flight[i].exact = 0;
    forget_chains();
    @(negedge clk);
    #(CLK_DRIVE);
    test_daisy = daisy;
    test_mode = 1;
    window_count = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    #(CLK_DRIVE);
    test_se = 1;
    repeat (2) @(posedge clk);
    channel_checks = 1;
    if (!daisy && fabric_enable)
      refresh_star_sample();
    if (!daisy && chains_calibrated)
      flush_chains();
  endtask

  // tclk stays stopped between test sessions, so the star fabric still holds
  // the last sample of the previous session with its registered test_se
  // high, and the group steps it at the first shift edge. One edge with
  // GROUP at 0 replaces it by a sample that fits the tiles as they are now.
  task automatic refresh_star_sample();
    logic [7:0] group = test_group;
    logic [2:0] observe = test_observe;
    logic mask_load = test_mask_load;
    logic top_chains = test_top_chains;
    logic [7:0] shift_length = test_shift_length;
    logic [3:0] known;
    int reference = reference_tile();
    write_test_register(8'h00, observe, mask_load, top_chains, shift_length);
    chan_in = {tile_response(tile_test[reference], chain_shape[reference], known), 4'h0};
    tclk_run = 1;
    @(posedge tclk);
    #(TCLK_DRIVE);
    tclk_run = 0;
    @(negedge tclk);
    #(1.0);
    write_test_register(group, observe, mask_load, top_chains, shift_length);
  endtask

  // launch and capture pulses, exactly two, which the daisy relays show
  task automatic capture_pulses();
    repeat (12) @(posedge clk);
    tile_edge(0);
    forget_chains();
    tile_edge(0);
    window_count = 0;
  endtask

  // the fall of test_se releases a launch and a capture pulse on clk
  task automatic drop_scan_enable();
    stop_tclk();
    @(negedge clk);
    #(CLK_DRIVE);
    test_se = 0;
    capture_pulses();
  endtask

  task automatic raise_scan_enable();
    @(negedge clk);
    #(CLK_DRIVE);
    test_se = 1;
    repeat (2) @(posedge clk);
    if (!test_daisy && chains_calibrated)
      flush_chains();
  endtask

  task automatic capture();
    drop_scan_enable();
    raise_scan_enable();
  endtask

  // tclk stays stopped once test_mode has fallen, and the functional clock
  // then moves the relays and windows. test_daisy is held until the next
  // session.
  task automatic exit_test();
    drop_scan_enable();
    @(negedge clk);
    #(CLK_DRIVE);
    test_mode = 0;
    chan_in = '0;
    repeat (10) @(posedge clk);
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_window[t] = 0;
      tile_channel_known[t] = '0;
    end
    window_count = 0;
  endtask

  // In test mode the core clock is tclk while test_se is high, so rst_n
  // with tclk stopped gives the tiles no edge. It must not be taken for a
  // fall of test_se, which would release capture pulses with test_se high.
  task automatic reset_in_shift(int low_cycles);
    stop_tclk();
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    #(0.3);
    rst_n = 1;
    repeat (12) @(posedge clk);
    #(CLK_DRIVE);
  endtask

  // A capture soon after a short rst_n: test_se falls 2.5 clk cycles after
  // rst_n asserted, once it is released, and the tiles still get exactly
  // two pulses.
  task automatic capture_after_reset(int low_cycles);
    realtime period_ns = real'(clk_high_ps + clk_low_ps) / 1000.0;
    realtime asserted_ns;
    stop_tclk();
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    asserted_ns = $realtime;
    repeat (low_cycles) @(posedge clk);
    #(0.3);
    rst_n = 1;
    #(asserted_ns + 2.5 * period_ns - $realtime);
    test_se = 0;
    capture_pulses();
    raise_scan_enable();
  endtask

  task automatic trst_pulse();
    tclk_run = 1;
    @(posedge tclk);
    #(1.3);
    trst_n = 0;
    repeat (3) @(posedge tclk);
    #(2.2);
    trst_n = 1;
    repeat (4) @(posedge tclk);
    stop_tclk();
  endtask

  function automatic int reference_tile();
    if (test_group[test_observe])
      return int'(test_observe);
    for (int t = 0; t < TILE_COUNT; t++)
      if (test_group[t])
        return t;
    return 0;
  endfunction

  // the tile as a burst starts, with the sample that waits in the fabric
  // register stepped if its window is open
  function automatic tile_test_t burst_start(tile_test_t tile, chain_shape_t shape, logic window, logic [7:0] channels,
                                             logic mask_load);
    /* verilator no_inline_task */
    return window ? tile_step(tile, shape, channels, mask_load) : tile;
  endfunction

  // Every sample of a star burst is stepped by the group, in order. The
  // last one waits in the fabric register and is stepped at the first edge
  // of the next burst, under that burst's MASK_LOAD (next_load). A mask load
  // keeps unmatched chains masked, or loads load_mask exactly.
  task automatic star_burst(int samples, int flip_sample = -1, int next_load = -1,
                            logic [CHAIN_COUNT-1:0] load_mask = '0, bit load_exact = 0);
    int reference = reference_tile();
    chain_shape_t shape = chain_shape[reference];
    tile_test_t predicted = burst_start(tile_test[reference], shape, tile_window_in(reference), fabric_channel,
                                        test_mask_load);
    if (next_load < 0)
      next_load = int'(test_mask_load);
    for (int i = 0; i < samples; i++) begin
      logic [7:0] channels;
      logic load = i == samples - 1 ? 1'(next_load) : test_mask_load;
      if (load && load_exact)
        channels[3:0] = mask_nibble(load_mask, i, samples - 1);
      else if (load)
        channels[3:0] = 4'($urandom & $urandom) | mask_nibble(unmatched_chains, i, samples - 1);
      else
        channels[3:0] = 4'($urandom);
      if (load || test_top_chains) begin
        channels[7:4] = 4'($urandom);
      end else begin
        logic [3:0] known;
        channels[7:4] = tile_response(predicted, shape, known);
        if (known != 4'hF)
          fail($sformatf("model error: tile %0d compares chains that hold captured data", reference));
        if (i == flip_sample)
          channels[7:4] ^= 4'b0001 << $urandom_range(3);
      end
      predicted = tile_step(predicted, shape, channels, load);
      chan_in = channels;
      tclk_run = 1;
      @(posedge tclk);
      #(TCLK_DRIVE);
    end
    tclk_run = 0;
    @(negedge tclk);
    #(1.0);
  endtask

  // The first length samples are data, the rest padding outside every
  // window. A daisy window always follows a capture, so its mask loads keep
  // every chain with flip-flops masked, or load load_mask exactly.
  task automatic daisy_burst(int length, int padding, int flip_sample = -1,
                             logic [CHAIN_COUNT-1:0] load_mask = '0, bit load_exact = 0);
    tile_test_t predicted = tile_test[0];
    for (int t = 1; t < TILE_COUNT; t++)
      if (tile_test[t] != tile_test[0])
        fail($sformatf("model error: tile %0d differs from tile 0 before a daisy pattern", t));
    for (int i = 0; i < length + padding; i++) begin
      logic [7:0] channels = 8'($urandom);
      if (i < length) begin
        if (test_mask_load && load_exact) begin
          channels[3:0] = mask_nibble(load_mask, i, length);
        end else if (test_mask_load) begin
          channels[3:0] = 4'($urandom & $urandom) | mask_nibble(unmatched_chains | flop_chains, i, length);
        end else begin
          logic [3:0] known;
          channels[7:4] = tile_response(predicted, chain_shape[0], known);
          if (known != 4'hF)
            fail("model error: a daisy pattern compares chains that hold captured data");
          if (i == flip_sample)
            channels[7:4] ^= 4'b0001 << $urandom_range(3);
        end
        predicted = tile_step(predicted, chain_shape[0], channels, test_mask_load);
      end
      chan_in = channels;
      tclk_run = 1;
      @(posedge tclk);
      #(TCLK_DRIVE);
    end
    tclk_run = 0;
    @(negedge tclk);
    #(1.0);
  endtask

  function automatic logic [7:0] model_fails();
    logic [7:0] fails;
    for (int t = 0; t < TILE_COUNT; t++) begin
      fails[t] = tile_test[t].fail;
      if (tile_test[t].fail_unknown)
        fail($sformatf("model error: tile %0d compared a response that the model could not predict", t));
    end
    return fails;
  endfunction

  // back to functional traffic after test mode, by rst_n and a weight reload
  // unless the test left the weights alone
  task automatic recover_after_test(bit reload = 1);
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    functional_checks = 1;
    repeat (6) @(posedge clk);
    #(0.3);
    rst_n = 1;
    wait_for_acceptance();
    if (reload)
      load_weights();
    start_traffic(90, reload ? 20 : 0, 80);
    cycles(200);
    stop_traffic();
    wait_drained();
  endtask

  typedef struct {
    logic [7:0] group;
    logic [2:0] observe;
    logic mask_load;
    int samples;
    int next_load;
    logic [CHAIN_COUNT-1:0] load_mask;
    bit load_exact;
  } flush_burst_t;

  // Captured data and functional clocks leave the chains unknown. Before a
  // star pattern compares them, the chains of the group and of the observed
  // tile are masked, shifted full of known data, and given their masks back.
  task automatic flush_chains();
    logic [7:0] group = test_group;
    logic [2:0] observe = test_observe;
    logic mask_load = test_mask_load;
    logic [7:0] shift_length = test_shift_length;
    flush_burst_t bursts [$];
    if (test_top_chains)
      return;
    plan_flush(group, observe, mask_load, reference_tile(), unmatched_chains, tile_test, chain_shape, bursts);
    if (bursts.size() == 0)
      return;
    foreach (bursts[i]) begin
      write_test_register(bursts[i].group, bursts[i].observe, bursts[i].mask_load, 0, shift_length);
      star_burst(bursts[i].samples, -1, bursts[i].next_load, bursts[i].load_mask, bursts[i].load_exact);
    end
    write_test_register(group, observe, mask_load, 0, shift_length);
  endtask

  // bursts of a flush, none if the chains are already full and masked
  function automatic void plan_flush(logic [7:0] group, logic [2:0] observe, logic mask_load, int reference_index,
                                     logic [CHAIN_COUNT-1:0] unmatched, const ref tile_test_t tiles [TILE_COUNT],
                                     const ref chain_shape_t shapes [TILE_COUNT], ref flush_burst_t bursts [$]);
    /* verilator no_inline_task */
    logic [7:0] flushed = group | (8'h01 << observe);
    logic [7:0] pending;
    logic [CHAIN_COUNT-1:0] masks [TILE_COUNT];
    int longest = 1;
    bit needed = 0;
    bursts.delete();

    // A tile whose decompressor matches a flushed tile's is flushed as well.
    // Flushing an observed tile outside the group alone would part it from
    // the tiles that it matched, and a later group that holds both would
    // then fail one of them.
    for (int t = 0; t < TILE_COUNT; t++)
      for (int u = 0; u < TILE_COUNT; u++)
        if (flushed[u] && tiles[t].decompressor == tiles[u].decompressor)
          flushed[t] = 1;

    for (int t = 0; t < TILE_COUNT; t++) begin
      masks[t] = tiles[t].mask | unmatched;
      if (flushed[t]) begin
        int length = longest_chain(shapes[t]);
        if (length > longest)
          longest = length;
        if (int'(tiles[t].filled) < length || masks[t] != tiles[t].mask)
          needed = 1;
      end
    end
    if (!needed)
      return;

    // mask every chain and shift known data in
    bursts.push_back('{flushed, observe, 1, 17, 0, '1, 1});
    bursts.push_back('{flushed, observe, 0, longest, 1, '0, 0});

    // one load for each mask value, the reference tile's last
    pending = flushed;
    for (int last = 0; last < 2; last++)
      for (int t = 0; t < TILE_COUNT; t++)
        if (pending[t] && (masks[t] == masks[reference_index]) == bit'(last)) begin
          logic [7:0] same = '0;
          for (int u = 0; u < TILE_COUNT; u++)
            same[u] = pending[u] && masks[u] == masks[t];
          pending &= ~same;
          bursts.push_back('{same, last ? 3'(reference_index) : observe, 1, 17, last ? int'(mask_load) : 1, masks[t],
                             1});
        end
  endfunction

  // zero lengths fit if every chain input reaches the compactor in its own step
  function automatic bit zero_lengths_fit();
    int checked = 0;
    foreach (calibration_samples[i]) begin
      calibration_sample_t sample = calibration_samples[i];
      if (sample.pass < 0) begin
        if (compactor(calibration_inputs[sample.tile][sample.shifts], '0) != sample.response)
          return 0;
        checked++;
      end
    end
    return checked > 0;
  endfunction

  function automatic int fit_chains(output logic [CHAIN_COUNT-1:0] open [TILE_COUNT]);
    int unfit [$];
    int left = fit_shapes(calibration_samples, calibration_chains, calibration_inputs, chain_shape, open, unfit);
    foreach (unfit[i])
      fail($sformatf("chain %0d of tile %0d fits no length up to %0d flip-flops", unfit[i] % CHAIN_COUNT,
                     unfit[i] / CHAIN_COUNT, CHAIN_LIMIT));
    return left;
  endfunction

  // Candidate 2L + i is a chain of L flip-flops that inverts when i is 1. A
  // chain of length zero is the RTL join, which never inverts.
  function automatic int fit_shapes(const ref calibration_sample_t samples [$],
                                    const ref logic [CHAIN_COUNT-1:0] passes [$],
                                    const ref logic [CHAIN_COUNT-1:0] inputs [TILE_COUNT][CALIBRATION_SHIFTS],
                                    ref chain_shape_t shapes [TILE_COUNT],
                                    output logic [CHAIN_COUNT-1:0] open [TILE_COUNT], ref int unfit [$]);
    /* verilator no_inline_task */
    logic [2*CHAIN_LIMIT+1:0] candidates [TILE_COUNT][CHAIN_COUNT];
    int left = 0;
    unfit.delete();
    foreach (candidates[t, n])
      candidates[t][n] = ~(2*CHAIN_LIMIT+2)'(2);
    foreach (samples[i]) begin
      calibration_sample_t sample = samples[i];
      if (sample.pass >= 0) begin
        logic [CHAIN_COUNT-1:0] chains = passes[sample.pass];
        for (int n = 0; n < CHAIN_COUNT; n++)
          if (chains[n])
            for (int length = 0; length <= CHAIN_LIMIT && length <= sample.shifts; length++)
              for (int inverted = 0; inverted < 2; inverted++)
                if ((inputs[sample.tile][sample.shifts - length][n] ^ inverted) != sample.response[n % 4])
                  candidates[sample.tile][n][2*length + inverted] = 0;
      end
    end
    for (int t = 0; t < TILE_COUNT; t++) begin
      open[t] = '0;
      for (int n = 0; n < CHAIN_COUNT; n++) begin
        int count = $countones(candidates[t][n]);
        if (count == 0) begin
          unfit.push_back(CHAIN_COUNT * t + n);
        end else if (count > 1) begin
          open[t][n] = 1;
          left++;
        end else begin
          for (int i = 0; i < 2*CHAIN_LIMIT + 2; i++)
            if (candidates[t][n][i]) begin
              shapes[t].length[n] = 6'(i / 2);
              shapes[t].inverted[n] = 1'(i % 2);
            end
        end
      end
    end
    return left;
  endfunction

  // the given chains are unmasked in every tile, and the given tiles observed in turn
  task automatic calibration_pass_run(logic [CHAIN_COUNT-1:0] chains, logic [7:0] tiles);
    calibration_chains.push_back(chains);
    write_test_register(8'hFF, 3'd0, 1, 0, 8'd0);
    star_burst(17, -1, 0, ~chains, 1);
    calibration_pass = calibration_chains.size() - 1;
    for (int t = 0; t < TILE_COUNT; t++)
      if (tiles[t]) begin
        write_test_register(8'hFF, 3'(t), 0, 0, 8'd0);
        star_burst(CALIBRATION_SAMPLES);
      end
  endtask

  function automatic void report_chains(const ref chain_shape_t shapes [TILE_COUNT], input int passes,
                                        output logic [CHAIN_COUNT-1:0] unmatched, output logic [CHAIN_COUNT-1:0] flops);
    /* verilator no_inline_task */
    unmatched = '0;
    flops = '0;
    for (int t = 0; t < TILE_COUNT; t++)
      for (int n = 0; n < CHAIN_COUNT; n++) begin
        if (shapes[t].length[n] != 0)
          flops[n] = 1;
        if (shapes[t].length[n] != shapes[0].length[n] || shapes[t].inverted[n] != shapes[0].inverted[n])
          unmatched[n] = 1;
      end
    if (flops == '0) begin
      $display("chains: every chain of every tile has length zero");
    end else begin
      $display("chains: calibrated in %0d passes", passes);
      for (int t = 0; t < TILE_COUNT; t++) begin
        int shortest = CHAIN_LIMIT;
        int inverting = 0;
        for (int n = 0; n < CHAIN_COUNT; n++) begin
          if (int'(shapes[t].length[n]) < shortest)
            shortest = int'(shapes[t].length[n]);
          inverting += int'(shapes[t].inverted[n]);
        end
        $display("chains of tile %0d: %0d to %0d flip-flops, %0d inverting", t, shortest,
                 longest_chain(shapes[t]), inverting);
      end
    end
    if (unmatched != '0)
      $display("chains that differ between tiles, masked in every pattern: %h", unmatched);
  endfunction

  // Chain lengths and inversions are found at the ports, one chain of each
  // compactor bit at a time. The comparators see unpredicted responses
  // here, so the tiles and FAIL are reset afterwards.
  task automatic calibrate_chains();
    chains_calibrated = 0;
    calibration_samples.delete();
    calibration_chains.delete();
    for (int t = 0; t < TILE_COUNT; t++) begin
      calibration_shifts[t] = 0;
      chain_shape[t] = '0;
      if (tile_test[t].mask != '0)
        fail("model error: chain calibration needs the masks of the tile reset");
    end
    calibrating = 1;
    write_test_register(8'hFF, 3'd0, 0, 0, 8'd0);
    enter_test(0);
    channel_checks = 0;

    // every chain unmasked, for lengths of zero
    calibration_pass = -1;
    for (int t = 0; t < TILE_COUNT; t++) begin
      write_test_register(8'hFF, 3'(t), 0, 0, 8'd0);
      star_burst(CALIBRATION_SAMPLES);
    end

    // one chain of each compactor bit, then more passes for chains that several lengths fit
    if (!zero_lengths_fit()) begin
      for (int q = 0; q < CHAIN_COUNT / 4; q++)
        calibration_pass_run(64'hF << (4*q), 8'hFF);
      for (int round = 0; round < 4; round++) begin
        logic [CHAIN_COUNT-1:0] open [TILE_COUNT];
        logic [CHAIN_COUNT-1:0] wanted = '0;
        if (fit_chains(open) == 0)
          break;
        if (round == 3) begin
          fail("chain calibration left chains that more than one length fits");
          break;
        end
        for (int t = 0; t < TILE_COUNT; t++)
          wanted |= open[t];
        while (wanted != '0) begin
          logic [CHAIN_COUNT-1:0] chains = '0;
          logic [7:0] tiles = '0;
          for (int n = 0; n < CHAIN_COUNT; n++)
            if (wanted[n] && (chains & (64'h1111_1111_1111_1111 << (n % 4))) == '0)
              chains[n] = 1;
          for (int t = 0; t < TILE_COUNT; t++)
            tiles[t] = (open[t] & chains) != '0;
          wanted &= ~chains;
          calibration_pass_run(chains, tiles);
        end
      end
    end
    calibrating = 0;
    calibration_pass = -1;
    exit_test();
    report_chains(chain_shape, calibration_chains.size(), unmatched_chains, flop_chains);

    recover_after_test();
    reset_tile_tests();
    trst_pulse();
    check_fail_register(8'h00);
    chains_calibrated = 1;
  endtask

  // runs
  task automatic run_workload();
    int start_results;
    realtime start_ns;
    cold_reset();
    power_up();
    load_weights();

    start_traffic(100, 15, 100);
    while (results_delivered < 40)
      next_cycle();
    start_results = results_delivered;
    start_ns = $realtime;
    cycles(1000);
    $display("FIGURE results_per_kcycle %0d", results_delivered - start_results);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    while (vectors_accepted < 1500)
      next_cycle();
    stop_traffic();
    wait_drained();
  endtask

  task automatic run_stalls();
    cold_reset();
    power_up();
    load_weights();
    wide_index_percent = 10;
    start_traffic(50, 30, 50);
    cycles(400);
    start_traffic(95, 10, 20);
    cycles(400);
    start_traffic(100, 60, 85);
    cycles(400);
    start_traffic(30, 90, 95);
    cycles(300);
    start_traffic(100, 0, 5);
    cycles(300);
    start_traffic(70, 50, 60);
    cycles(400);
    stop_traffic();
    wait_drained();
  endtask

  // a vector, the next beat to its set, and a stall that holds both in flight
  task automatic stall_between(int lead, int tile, bit beat_in_stall);
    logic set = 1'($urandom_range(1));
    int index = $urandom_range(DEPTH - 1);
    logic [ACT_WIDTH-1:0] vector = random_vector();
    logic [63:0] data = random_beat_data();
    int waited = 0;

    vector[8*(DEPTH*tile + index) +: 8] = 8'h81 | 8'($urandom);
    data[7:0] = weight[tile][set][0][index] ^ 8'h5A;

    wait_drained();
    res_ready = 0;
    for (int i = 0; i < lead; i++)
      offer_vector(random_vector(), 1'($urandom_range(1)));
    act_valid = 1;
    act_data = vector;
    act_wset = set;
    if (!beat_in_stall) begin
      next_cycle();
      if (!act_fire)
        fail("the vector ahead of the beat was not taken at once");
      act_valid = 0;
      wt_valid = 1;
      wt_addr = beat_address(tile, set, index);
      wt_data = data;
      next_cycle();
      if (!wt_fire)
        fail("the beat behind the vector was not taken at once");
      wt_valid = 0;
    end else begin
      next_cycle();
      act_valid = 0;
    end
    while (act_ready === 1'b1 && waited < 60) begin
      next_cycle();
      waited++;
    end
    if (act_ready === 1'b1)
      fail("the pipeline did not stall with res_ready low");
    if (beat_in_stall) begin
      wt_valid = 1;
      wt_addr = beat_address(tile, set, index);
      wt_data = data;
    end
    cycles(6);
    res_ready = 1;
    if (beat_in_stall) begin
      for (int i = 0; i < 100 && !wt_fire; i++)
        next_cycle();
      if (!wt_fire)
        fail("the beat offered in the stall was never accepted");
      wt_valid = 0;
    end
    offer_vector(vector, set);
    wait_drained();
  endtask

  task automatic same_edge(int tile, int index, logic set);
    logic [ACT_WIDTH-1:0] vector = random_vector();
    vector[8*(DEPTH*tile + index) +: 8] = 8'h41 | 8'($urandom);
    act_valid = 1;
    act_data = vector;
    act_wset = set;
    wt_valid = 1;
    wt_addr = beat_address(tile, set, index);
    wt_data = random_beat_data();
    wt_data[7:0] = weight[tile][set][0][index] ^ 8'h33;
    for (int i = 0; i < 100; i++) begin
      next_cycle();
      if (act_fire || wt_fire)
        break;
    end
    if (!(act_fire && wt_fire))
      fail("a vector and a beat offered together were not taken at the same edge");
    act_valid = 0;
    wt_valid = 0;
  endtask

  task automatic run_weights();
    int pairs_before;
    cold_reset();
    power_up();
    load_weights();
    res_ready = 1;

    pairs_before = same_edge_pairs;
    for (int t = 0; t < TILE_COUNT; t++)
      for (int k = 0; k < DEPTH; k++)
        same_edge(t, k, 1'($urandom_range(1)));
    if (same_edge_pairs - pairs_before != TILE_COUNT * DEPTH)
      fail("fewer vectors met a beat at the same edge than offered");
    wait_drained();

    fixed_set = 0;
    fixed_beat_set = 0;
    start_traffic(100, 60, 90);
    cycles(150);
    stop_traffic();
    fixed_set = -1;
    fixed_beat_set = -1;
    wait_drained();

    for (int t = 0; t < TILE_COUNT; t++)
      stall_between(20 - 2 * t, t, 0);
    for (int lead = 1; lead <= 22; lead += 3)
      stall_between(lead, $urandom_range(TILE_COUNT - 1), 0);
    for (int t = 0; t < TILE_COUNT; t += 3)
      stall_between(4 + t, t, 1);

    for (int t = 0; t < TILE_COUNT; t++)
      for (int s = 0; s < 2; s++)
        for (int k = DEPTH; k < 8; k++)
          offer_beat(beat_address(t, s, k), random_beat_data());
    for (int i = 0; i < 4; i++) begin
      logic [6:0] address = beat_address($urandom_range(TILE_COUNT - 1), $urandom_range(1), $urandom_range(DEPTH - 1));
      offer_beat(address, random_beat_data());
      offer_beat(address, random_beat_data());
      offer_vector(random_vector(), address[3]);
    end

    wide_index_percent = 30;
    start_traffic(80, 60, 70);
    cycles(500);
    stop_traffic();
    wait_drained();
  endtask

  task automatic run_queue();
    int drops [QUEUE_LIMIT + 1] = '{default: 0};
    int hold = 0;
    int spent = 0;
    bit covered = 0;
    cold_reset();
    power_up();
    load_weights();
    sink_own = 1;
    res_ready = 1;
    start_traffic(85, 20, 100);
    while ((!covered || spent < 1500) && spent < 8000) begin
      next_cycle();
      spent++;
      // a full queue is reached only with res_ready already low, so a hold may start from low
      if (hold > 0) begin
        hold--;
        res_ready = hold == 0;
      end else if (drops[occupancy] < 3 && chance(50)) begin
        hold = drops[occupancy] == 0 ? 40 : $urandom_range(2, 12);
        drops[occupancy]++;
        res_ready = 0;
      end else begin
        res_ready = !chance(35);
      end
      covered = 1;
      foreach (drops[n])
        if (drops[n] < 3)
          covered = 0;
    end
    foreach (drops[n])
      if (drops[n] < 3)
        fail($sformatf("res_ready was held low from occupancy %0d only %0d times", n, drops[n]));
    $display("queue: largest occupancy %0d, %0d stalled edges", largest_occupancy, stalled_edges);
    sink_own = 0;
    stop_traffic();
    wait_drained();
  endtask

  // rst_n asserted mid-cycle while both operand ports transfer
  task automatic reset_during_transfer(int hold_cycles, bit queue_full);
    int waited = 0;
    if (queue_full) begin
      start_traffic(100, 100, 100);
      cycles(30);
      sink_own = 1;
      res_ready = 0;
      while (occupancy < 2 && waited < 100) begin
        next_cycle();
        waited++;
      end
      waited = 0;
    end
    do begin
      @(posedge clk);
      #(0.2);
      waited++;
    end while (!(act_valid && wt_valid && act_ready === 1'b1) && waited < 500);
    if (waited >= 500)
      fail("no transfer on both ports to interrupt");
    #(0.1);
    rst_n = 0;
    traffic_on = 0;
    #(0.1);
    if (act_ready !== 1'b0 || wt_ready !== 1'b0)
      fail("ready did not fall within the cycle in which rst_n was asserted");
    act_valid = 0;
    wt_valid = 0;
    sink_own = 0;
    res_ready = 1;
    repeat (hold_cycles) @(posedge clk);
    #(0.3);
    rst_n = 1;
    act_valid = 1;
    act_wset = 1'($urandom_range(1));
    act_data = vector_on_known_weights(act_wset);
    wt_valid = 1;
    wt_addr = random_beat_address();
    wt_data = random_beat_data();
    for (int i = 0; i < 60 && !(act_fire && wt_fire); i++)
      next_cycle();
    if (!(act_fire && wt_fire))
      fail("the operands offered at release were not taken");
    act_valid = 0;
    wt_valid = 0;
    reload_unknown_weights();
  endtask

  // rst_n while beats to the last tile stand at every stage of the spine,
  // one each edge, then vectors that read every weight of that tile
  task automatic reset_during_beats();
    int lost_before = beats_lost;
    wait_drained();
    cycles(LATENCY);
    for (int i = 0; i < LATENCY + 4; i++) begin
      wt_valid = 1;
      wt_addr = beat_address(TILE_COUNT - 1, i % 2, (i / 2) % DEPTH);
      wt_data = random_beat_data();
      next_cycle();
      if (!wt_fire)
        fail("a beat of the stream before rst_n was not taken at once");
    end
    #(0.1);
    rst_n = 0;
    wt_valid = 0;
    cycles(4);
    #(0.2);
    rst_n = 1;
    if (beats_lost - lost_before != 2 * (TILE_COUNT - 1) + 2)
      fail($sformatf("model error: %0d beats lost to rst_n, expected %0d", beats_lost - lost_before,
                     2 * (TILE_COUNT - 1) + 2));
    wait_for_acceptance();
    for (int i = 0; i < 8; i++)
      offer_vector(random_vector(), 1'(i % 2));
    wait_drained();
  endtask

  // advancing edges from the next one up to the first stall, with res_ready
  // held low and no further vector
  function automatic int edges_before_stall();
    bit line [LATENCY] = pipe;
    int count = occupancy;
    int after [3] = occupancy_after;
    for (int n = 0; n < 4 * LATENCY; n++) begin
      if (after[2] > 1)
        return n;
      if (line[LATENCY-1])
        count++;
      for (int p = LATENCY - 1; p > 0; p--)
        line[p] = line[p-1];
      line[0] = 0;
      after[2] = after[1];
      after[1] = after[0];
      after[0] = count;
    end
    return -1;
  endfunction

  // A beat stands in the tile's input register while the pipeline stalls.
  // rst_n asserts during the stall, which loses the beat, or just ahead of
  // the edge that resumes, which writes it.
  task automatic reset_in_stall(int tile, int set, int index, bit resume);
    logic [63:0] data = random_beat_data();
    logic [ACT_WIDTH-1:0] vector;
    int lost_before;
    int waited = 0;

    data[7:0] = weight[tile][set][0][index] ^ 8'h5A;
    wait_drained();
    res_ready = 0;
    offer_vector(random_vector(), 1'($urandom_range(1)));
    offer_vector(random_vector(), 1'($urandom_range(1)));
    while (edges_before_stall() > 2 * tile + 3 && waited < 60) begin
      next_cycle();
      waited++;
    end
    if (edges_before_stall() != 2 * tile + 3)
      fail($sformatf("model error: the stall comes %0d edges ahead, not %0d", edges_before_stall(), 2 * tile + 3));

    wt_valid = 1;
    wt_addr = beat_address(tile, set, index);
    wt_data = data;
    next_cycle();
    if (!wt_fire)
      fail("the beat ahead of the stall was not taken at once");
    wt_valid = 0;
    cycles(2 * tile + 4);
    if (act_ready !== 1'b0 || beats_in_flight.size() == 0 || beats_in_flight[$].age != 2 * tile + 2)
      fail("the beat is not held at the tile's input in a stall");

    if (resume) begin
      res_ready = 1;
      while (occupancy_after[2] > 1)
        next_cycle();
    end
    lost_before = beats_lost;
    #(0.3);
    rst_n = 0;
    cycles(4);
    #(0.2);
    rst_n = 1;
    if (beats_lost - lost_before != int'(!resume))
      fail($sformatf("model error: %0d beats lost to rst_n, expected %0d", beats_lost - lost_before, int'(!resume)));
    if (!weight_known[tile][set][index])
      fail("model error: the weight behind the held beat is unknown");

    wait_for_acceptance();
    res_ready = 1;
    vector = vector_on_known_weights(1'(set));
    vector[8*(DEPTH*tile + index) +: 8] = 8'h81 | 8'($urandom);
    offer_vector(vector, 1'(set));
    wait_drained();
  endtask

  task automatic run_rst();
    cold_reset();
    power_up();
    load_weights();
    pwr_req_hold = 1;

    start_traffic(80, 60, 75);
    cycles(150);
    reset_during_transfer(8, 0);
    start_traffic(80, 40, 75);
    cycles(200);
    reset_during_transfer(3, 1);
    start_traffic(90, 20, 90);
    cycles(200);
    stop_traffic();
    wait_drained();
    reset_during_beats();

    for (int s = 0; s < 2; s++)
      for (int k = 0; k < DEPTH; k++)
        reset_in_stall(0, s, k, 0);
    for (int t = 1; t < TILE_COUNT; t += 2)
      reset_in_stall(t, $urandom_range(1), $urandom_range(DEPTH - 1), 0);
    for (int t = 0; t < TILE_COUNT; t += 3)
      reset_in_stall(t, $urandom_range(1), $urandom_range(DEPTH - 1), 1);

    @(posedge clk);
    #(0.45);
    rst_n = 0;
    cycles(20);
    #(0.2);
    rst_n = 1;
    wait_for_acceptance();
    start_traffic(60, 30, 60);
    cycles(200);
    stop_traffic();
    wait_drained();

    pwr_req_hold = 0;
    apb_check(CONTROL_ADDRESS, 32'h1);
    apb_check(STATUS_ADDRESS, STATUS_ON, STATUS_FIELDS);
  endtask

  task automatic run_presetn();
    logic [31:0] data;
    bit error;
    cold_reset();
    power_up();
    load_weights();
    write_test_register(8'h3C, 3'd5, 0, 0, 8'd20);
    pwr_req_hold = 1;
    start_traffic(80, 40, 70);
    cycles(100);

    // a write of CONTROL = 0 cancelled by presetn in its access phase
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = CONTROL_ADDRESS;
    apb_pwdata = 32'h0;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_penable = 1;
    #(2.5);
    presetn = 0;
    #(0.2);
    if (apb_pready !== 1'b0)
      fail("apb_pready did not fall within the cycle in which presetn was asserted");
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    repeat (6) @(posedge pclk);
    #(4.0);
    presetn = 1;
    apb_transfer(0, TEST_ADDRESS, '0, data, error, 1);
    if (error || (data & TEST_FIELDS) !== TEST_RESET)
      fail($sformatf("first read after presetn gave TEST %h, apb_pslverr %b", data, error));
    apb_check(CONTROL_ADDRESS, 32'h1);
    apb_check(STATUS_ADDRESS, STATUS_ON, STATUS_FIELDS);

    // released mid-cycle with a write in the first cycle
    cycles(50);
    @(posedge pclk);
    #(7.0);
    presetn = 0;
    repeat (3) @(posedge pclk);
    #(2.0);
    presetn = 1;
    apb_transfer(1, TEST_ADDRESS, 32'h0012_0A5A, data, error, 1);
    if (error)
      fail("first write after presetn gave apb_pslverr");
    apb_check(TEST_ADDRESS, 32'h0012_0A5A, TEST_FIELDS);
    cycles(100);
    stop_traffic();
    wait_drained();
    pwr_req_hold = 0;
    apb_check(CONTROL_ADDRESS, 32'h1);
  endtask

  // trst_n alone in mid-traffic
  task automatic trst_in_traffic();
    load_weights();
    start_traffic(80, 40, 70);
    cycles(100);
    trst_pulse();
    cycles(100);
    check_fail_register(8'h00);
    stop_traffic();
    wait_drained();
  endtask

  // a failing pattern, then trst_n in the middle of the next burst
  task automatic trst_in_test();
    write_test_register(8'hFF, 3'd2, 0, 0, 8'd0);
    enter_test(0);
    star_burst(40, 6);
    if (model_fails() != 8'hFF)
      fail("model error: the failing pattern did not fail every tile");
    check_fail_register(8'hFF);
    tclk_run = 1;
    repeat (5) @(posedge tclk);
    #(1.5);
    trst_n = 0;
    repeat (6) @(posedge tclk);
    check_fail_register(8'h00);
    drop_scan_enable();
    @(negedge clk);
    #(CLK_DRIVE);
    test_mode = 0;
    channel_checks = 0;
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_window[t] = 0;
      tile_channel_known[t] = '0;
    end

    // the tclk domain leaves its reset on tclk edges of its own
    tclk_run = 1;
    repeat (4) @(posedge tclk);
    #(1.0);
    trst_n = 1;
    repeat (4) @(posedge tclk);
    stop_tclk();
    check_fail_register(8'h00);
    tiles_lost = 0;
    recover_after_test();
    check_fail_register(8'h00);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h100,
                                 12'h104, 12'h10C, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'hFF0};
    logic [31:0] test_value;
    cold_reset();

    apb_check(ID_ADDRESS, ID_VALUE);
    apb_check(CONTROL_ADDRESS, 32'h0);
    apb_check(STATUS_ADDRESS, 32'h0, STATUS_FIELDS);
    apb_check(TEST_ADDRESS, TEST_RESET, TEST_FIELDS);
    apb_check(FAIL_ADDRESS, 32'h0);

    apb_write(ID_ADDRESS, 32'hFFFF_FFFF);
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    apb_write(FAIL_ADDRESS, 32'hFFFF_FFFF);
    apb_check(ID_ADDRESS, ID_VALUE);
    apb_check(STATUS_ADDRESS, 32'h0, STATUS_FIELDS);
    apb_check(FAIL_ADDRESS, 32'h0);

    for (int i = 0; i < 8; i++) begin
      test_value = $urandom;
      apb_write(TEST_ADDRESS | 12'(i % 4), test_value);
      apb_check(TEST_ADDRESS | 12'((i + 1) % 4), test_value, TEST_FIELDS);
    end
    test_value = 32'h00A5_25C3;
    apb_write(TEST_ADDRESS, test_value);

    foreach (unmapped[i]) begin
      logic [31:0] read_data;
      apb_read(unmapped[i], read_data, 1);
      if (read_data !== 32'h0)
        fail($sformatf("read of unmapped %h returned %h", unmapped[i], read_data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_check(CONTROL_ADDRESS, 32'h0);
    apb_check(TEST_ADDRESS, test_value, TEST_FIELDS);
    apb_check(ID_ADDRESS, ID_VALUE);
    if (pwr_req !== 1'b0)
      fail("a write to an unmapped address raised pwr_req");

    power_up();
    apb_check(CONTROL_ADDRESS | 12'h3, 32'h1);
    apb_write(CONTROL_ADDRESS, 32'h1);
    cycles(50);
    apb_check(STATUS_ADDRESS, STATUS_ON, STATUS_FIELDS);
    apb_check(ID_ADDRESS | 12'h2, ID_VALUE);
    apb_check(FAIL_ADDRESS, 32'h0);
    apb_write(STATUS_ADDRESS, 32'h0);
    apb_check(STATUS_ADDRESS, STATUS_ON, STATUS_FIELDS);

    // rst_n and presetn together return the controller to OFF
    cold_reset();
    if (pwr_req !== 1'b0)
      fail("pwr_req stays high after rst_n and presetn together");
    apb_check(CONTROL_ADDRESS, 32'h0);
    apb_check(TEST_ADDRESS, TEST_RESET, TEST_FIELDS);
    #(600.0);
    apb_check(STATUS_ADDRESS, 32'h0, STATUS_FIELDS);
  endtask

  task automatic traffic_then_drain(int length);
    load_weights();
    start_traffic(80, 30, 70);
    cycles(length);
    stop_traffic();
    wait_drained();
  endtask

  task automatic run_power();
    int rises;
    int falls;
    cold_reset();
    regulator_up_ns = 250;
    regulator_down_ns = 350;

    power_up();
    if (!observed_states[STATE_UP_WAIT])
      fail("STATUS never showed UP_WAIT during a power-up");
    load_weights();

    // power-down with vectors in flight
    note("power-down with vectors in flight");
    start_traffic(100, 30, 60);
    cycles(150);
    write_control(0);
    wait_for_state(STATE_OFF);
    stop_traffic(.patience(0), .ports_closed(1));
    apb_check(STATUS_ADDRESS, 32'h0, STATUS_FIELDS);
    if (expected_results.size() != 0)
      fail("results were lost in the power-down");
    if (!observed_states[STATE_DOWN_WAIT])
      fail("STATUS never showed DOWN_WAIT during a power-down");

    power_up();
    traffic_then_drain(200);

    // off and on back to back
    note("off and on back to back");
    rises = pwr_req_rises;
    falls = pwr_req_falls;
    write_control(0);
    write_control(1);
    wait_for_state(STATE_ON);
    wait_for_acceptance();
    if (pwr_req_falls != falls + 1 || pwr_req_rises != rises + 1)
      fail("back-to-back off and on did not cycle pwr_req once");
    traffic_then_drain(150);

    // on requested while DOWN_WAIT
    note("on requested in DOWN_WAIT");
    write_control(0);
    wait_for_state(STATE_DOWN_WAIT);
    write_control(1);
    wait_for_state(STATE_ON);
    wait_for_acceptance();
    traffic_then_drain(100);

    // on and off back to back: the power-up completes first
    note("on and off back to back");
    power_down();
    rises = pwr_req_rises;
    write_control(1);
    write_control(0);
    wait_for_state(STATE_OFF);
    if (pwr_req_rises != rises + 1)
      fail("a power-up cancelled by POWER_ON = 0 did not complete");
    #(400.0);

    // rst_n during a pending power-up
    note("rst_n during a pending power-up");
    write_control(1);
    wait_for_state(STATE_UP_WAIT);
    pwr_req_hold = 1;
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    #(500.0);
    if (pwr_req !== 1'b1)
      fail("pwr_req fell on rst_n during a power-up");
    @(posedge clk);
    #(0.3);
    rst_n = 1;
    wait_for_state(STATE_ON);
    wait_for_acceptance();
    pwr_req_hold = 0;
    traffic_then_drain(100);

    // CONTROL written while rst_n is low is kept
    note("CONTROL written while rst_n is low");
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    write_control(0);
    apb_check(CONTROL_ADDRESS, 32'h0);
    #(100.0);
    @(posedge clk);
    #(0.3);
    rst_n = 1;
    wait_for_state(STATE_OFF);
    #(100.0);
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    write_control(1);
    #(100.0);
    @(posedge clk);
    #(0.3);
    rst_n = 1;
    wait_for_state(STATE_ON);
    wait_for_acceptance();
    traffic_then_drain(100);

    // a cold reset while on, then on again before pwr_good has fallen
    note("cold reset while on");
    cold_reset();
    if (pwr_good !== 1'b1)
      fail("bench error: the regulator fell before the request");
    power_up();
    traffic_then_drain(100);

    // CONTROL = 0 written in rst_n, which is released at every clk cycle
    // from nine before to nine after the pclk edge that completes the write
    note("CONTROL = 0 written in rst_n, release swept");
    regulator_up_ns = 0.0;
    regulator_down_ns = 20.0;
    for (int offset = -9; offset <= 9; offset++)
      power_down_in_reset(offset);
    power_up();
    traffic_then_drain(100);
  endtask

  // rst_n alone with vectors streaming, and a write of CONTROL = 0 that
  // starts while it is low. rst_n is released offset clk cycles after the
  // pclk edge that completes the write, or before it where negative.
  task automatic power_down_in_reset(int offset);
    realtime period_ns = real'(clk_high_ps + clk_low_ps) / 1000.0;
    realtime complete_ns;
    note($sformatf("rst_n released %0d clk cycles from the edge that completes the write", offset));
    power_up();
    load_weights();
    start_traffic(100, 0, 100);
    cycles(30);
    @(posedge pclk);
    #(PCLK_DRIVE);
    cycles(2);
    rst_n = 0;
    fork
      write_control(0);
      begin
        @(posedge pclk);
        complete_ns = $realtime + 4 * PCLK_HALF;
        #(complete_ns + offset * period_ns - $realtime);
        @(posedge clk);
        #(0.3);
        rst_n = 1;
      end

      // The state leaves ON at the pclk edge after the write, and the clk
      // domain closes acceptance within four clk edges of it.
      begin
        repeat (4) @(posedge pclk);
        repeat (4) @(posedge clk);
        power_down_begun = 1;
      end
    join
    wait_for_state(STATE_OFF);
    power_down_begun = 0;
    stop_traffic(.patience(0), .ports_closed(1));
    if (expected_results.size() != 0)
      fail($sformatf("results were lost in a power-down with rst_n released at %0d clk cycles", offset));
  endtask

  typedef struct {
    logic [7:0] group;
    logic [2:0] observe;
    logic mask_load;
    logic top_chains;
    int samples;
    int flip_sample;
    int captured_samples;
  } star_pattern_t;

  // a burst, then a capture and a second burst unless captured_samples is zero
  task automatic star_pattern(star_pattern_t pattern);
    write_test_register(pattern.group, pattern.observe, pattern.mask_load, pattern.top_chains, 8'd0);
    enter_test(0);
    star_burst(pattern.samples, pattern.flip_sample);
    if (pattern.captured_samples > 0) begin
      capture();
      star_burst(pattern.captured_samples);
    end
    exit_test();
  endtask

  // The patterns run from lists, so that the steps of a pattern are compiled
  // once for each list.
  task automatic star_patterns();
    star_pattern_t clean [] = '{
      // no mask yet, so every chain reaches the comparators
      '{8'hFF, 3'd2, 0, 0, 30, -1, 20},
      '{8'hFF, 3'd5, 1, 0, 20, -1, 0},
      '{8'hFF, 3'd5, 0, 0, 30, -1, 30},
      '{8'h5A, 3'd6, 1, 0, 18, -1, 0},
      '{8'h5A, 3'd1, 0, 0, 30, -1, 25},
      // a tile outside the group shows its own response and does not step
      '{8'h5A, 3'd7, 0, 0, 20, -1, 0},
      '{8'h5A, 3'd0, 0, 0, 12, -1, 0},
      '{8'h5A, 3'd6, 0, 0, 12, -1, 0}
    };
    star_pattern_t after_failure [] = '{
      // top chains shift and the tiles hold
      '{8'hFF, 3'd1, 0, 1, 25, -1, 0},
      '{8'h10, 3'd3, 0, 0, 20, -1, 0}
    };

    foreach (clean[i])
      star_pattern(clean[i]);
    if (model_fails() != 8'h00)
      fail("model error: a clean pattern failed");
    check_fail_register(8'h00);

    // one wrong expected bit for tile 4 alone
    star_pattern('{8'h10, 3'd4, 0, 0, 40, 9, 0});
    if (model_fails() != 8'h10)
      fail("model error: the wrong bit did not fail tile 4 alone");
    check_fail_register(8'h10);

    foreach (after_failure[i])
      star_pattern(after_failure[i]);
    check_fail_register(8'h10);

    // short rst_n pulses in shift, and a capture soon after one, on the
    // tiles that no group left behind
    write_test_register(8'hA5, 3'd2, 0, 0, 8'd0);
    enter_test(0);
    star_burst(20);
    for (int low = 1; low <= 4; low++)
      reset_in_shift(low);
    star_burst(20);
    capture_after_reset(2);
    star_burst(20);
    exit_test();
    check_fail_register(8'h10);
    $display("star: %0d chan_out compares", channel_compares);
    channel_checks = 0;

    recover_after_test();
    check_fail_register(8'h10);
    power_down_in_test();
  endtask

  // POWER_ON = 0 written in test mode leaves STATE at ON until test mode
  // ends, and the power-down then runs to OFF
  task automatic power_down_in_test();
    bit shifting = 1;
    bit reported = 0;
    write_test_register(8'hFF, 3'd3, 0, 0, 8'd0);
    enter_test(0);
    star_burst(10);
    write_control(0);
    fork
      begin
        star_burst(20);
        capture();
        star_burst(20);
        capture();
        star_burst(20);
        shifting = 0;
      end
      while (shifting) begin
        logic [31:0] status;
        apb_read(STATUS_ADDRESS, status);
        if (!reported && (int'(status[2:0]) != STATE_ON || pwr_req !== 1'b1)) begin
          fail($sformatf("STATUS.STATE reads %0d and pwr_req is %b in test mode after POWER_ON = 0",
                         status[2:0], pwr_req));
          reported = 1;
        end
      end
    join
    exit_test();
    channel_checks = 0;

    clear_pipeline(1);
    acceptance = LOOSE;
    functional_checks = 1;
    wait_for_state(STATE_OFF);
    apb_check(STATUS_ADDRESS, 32'h0, STATUS_FIELDS);
    if (pwr_req !== 1'b0)
      fail("pwr_req is still high after the power-down that test mode held");

    // rst_n after test mode, then a power-up and correct results
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    cycles(4);
    #(0.2);
    rst_n = 1;
    power_up();
    traffic_then_drain(200);
  endtask

  // Every daisy pattern is SHIFT_LEN data cycles and seven of padding, and a
  // session holds several patterns with a capture between them. Tile t steps
  // at shift edges t + 1 to t + SHIFT_LEN of each pattern.
  task automatic daisy_patterns();
    // a mask load steps nothing but the masks, so the weights survive it
    write_test_register(8'hFF, 3'd0, 1, 0, 8'd16);
    enter_test(1);
    daisy_burst(16, 7, -1, unmatched_chains | flop_chains, 1);
    exit_test();
    channel_checks = 0;
    recover_after_test(0);

    // a mask load and four patterns in one session
    note("daisy: several patterns in one session");
    write_test_register(8'hFF, 3'd0, 1, 0, 8'd16);
    enter_test(1);
    daisy_burst(16, 7, -1, unmatched_chains | flop_chains, 1);
    capture();
    write_test_register(8'hFF, 3'd0, 0, 0, 8'd16);
    for (int i = 0; i < 3; i++) begin
      daisy_burst(16, 7);
      capture();
    end
    daisy_burst(16, 7);
    exit_test();
    if (model_fails() != 8'h00)
      fail("model error: a clean daisy pattern failed");

    // leaving and entering again, with short rst_n pulses in shift and
    // captures soon after some of them
    note("daisy: short rst_n pulses in shift");
    enter_test(1);
    daisy_burst(16, 7);
    for (int low = 1; low <= 4; low++)
      reset_in_shift(low);
    daisy_burst(16, 7);
    capture_after_reset(1);
    daisy_burst(16, 7);
    capture_after_reset(2);
    daisy_burst(16, 7);
    capture();
    daisy_burst(16, 7);
    exit_test();

    // a star pattern on the state that the daisy patterns left, which fails
    // every tile that did not step exactly SHIFT_LEN times in each
    note("daisy: a star pattern after the daisy patterns");
    write_test_register(8'hFF, 3'd5, 0, 0, 8'd16);
    enter_test(0);
    star_burst(30);
    capture();
    star_burst(20);
    check_fail_register(8'h00);
    exit_test();

    // daisy after star, a clean pattern, then one wrong expected bit
    note("daisy: patterns after a star session");
    write_test_register(8'hFF, 3'd0, 0, 0, 8'd16);
    enter_test(1);
    daisy_burst(16, 7);
    capture();
    daisy_burst(16, 7);
    check_fail_register(8'h00);
    capture();
    daisy_burst(16, 7, 3);
    capture();
    daisy_burst(16, 7);
    if (model_fails() != 8'hFF)
      fail("model error: the wrong bit did not fail every tile");
    check_fail_register(8'hFF);
    exit_test();
    $display("daisy: %0d chan_out compares", channel_compares);
    channel_checks = 0;

    recover_after_test();
  endtask

  // The test path runs call the chain calibration from one place, so that it
  // is compiled once. The trst run calibrates after its reset in functional
  // traffic.
  task automatic run_test_path(string test);
    cold_reset();
    power_up();
    if (test == "trst")
      trst_in_traffic();
    calibrate_chains();
    if (test == "trst")
      trst_in_test();
    else if (test == "star")
      star_patterns();
    else
      daisy_patterns();
  endtask

  // main
  initial begin
    string test = "workload";
    int seed;
    $timeformat(-9, 3, " ns", 12);
    forget_weights();
    reset_tile_tests();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    $display("test %s, DEPTH %0d, clk %0d ps", test, DEPTH, clk_high_ps + clk_low_ps);

    // The resets start released, so the cold reset that opens every run
    // gives each of them a falling edge ahead of the first clock edge, as a
    // power-on reset does.
    #(POWER_ON_NS);

    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "weights": run_weights();
      "queue": run_queue();
      "rst": run_rst();
      "presetn": run_presetn();
      "apb": run_apb();
      "power": run_power();
      "trst", "star", "daisy": run_test_path(test);
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (vectors_accepted != results_delivered + vectors_lost + expected_results.size())
      fail("vector and result counts disagree");
    $display("%0d vectors, %0d results, %0d lost in resets, %0d beats, %0d beats lost in resets, %0d weights left unknown by a reset",
             vectors_accepted, results_delivered, vectors_lost, beats_accepted, beats_lost, uncertain_weights);
    $display("%0d stalled edges, largest occupancy %0d, %0d writes of TEST in test mode", stalled_edges,
             largest_occupancy, test_mode_writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
