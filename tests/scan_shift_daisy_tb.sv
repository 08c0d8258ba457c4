`timescale 1ns/1ps
`include "scan_shift.svh"

module scan_shift_daisy_tb;

  import ct_model_pkg::*;

  localparam realtime CLK_HALF = 0.4545;
  localparam realtime TCLK_HALF = 2.0;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime DRIVE = 1.0;
  localparam realtime REGULATOR_NS = 200.0;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TEST_ADDRESS = 12'h00C;
  localparam logic [11:0] FAIL_ADDRESS = 12'h010;

  // Tile t steps at shift edges t + 1 to t + SHIFT_LEN of a pattern, and
  // chan_out shows data cycle n after shift edge n + 8.
  localparam int PADDING = TILE_COUNT - 1;
  localparam int RELAY_DELAY = TILE_COUNT;
  localparam int CAPTURE_PULSES = 2;
  localparam int CAPTURE_CYCLES = 12;
  localparam int REFERENCE_TILE = `FLIP_TILE == 0 ? 1 : 0;

  logic clk = 0;
  logic tclk = 0;
  logic pclk = 0;
  bit tclk_run = 0;
  logic rst_n = 0;
  logic trst_n = 0;
  logic presetn = 0;
  logic act_valid = 0;
  logic [ACT_WIDTH-1:0] act_data = '0;
  logic act_wset = 0;
  logic wt_valid = 0;
  logic [63:0] wt_data = '0;
  logic [6:0] wt_addr = '0;
  logic res_ready = 1;
  logic [7:0] chan_in = '0;
  logic test_mode = 0;
  logic test_se = 0;
  logic test_daisy = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic pwr_good = 0;
  wire act_ready;
  wire wt_ready;
  wire res_valid;
  wire [255:0] res_data;
  wire [7:0] chan_out;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire pwr_req;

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

  // clocks; tclk stops low on request, clk runs throughout
  always #(CLK_HALF) clk = ~clk;

  initial forever begin
    wait (tclk_run);
    #(TCLK_HALF) tclk = 1;
    #(TCLK_HALF) tclk = 0;
  end

  always #(PCLK_HALF) pclk = ~pclk;

  // regulator
  always @(pwr_req) begin
    #(REGULATOR_NS);
    pwr_good = pwr_req;
  end

  int errors = 0;

  // the first few errors of each kind are shown
  function automatic void fail(string message, int kind_count = 1);
    errors++;
    if (kind_count <= 4)
      $display("scan_shift: error at %0t: %s", $time, message);
  endfunction

  // APB
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    #(DRIVE);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE);
    apb_penable = 1;
    @(posedge pclk);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr));
    #(DRIVE);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1, address, data, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, '0, data);
  endtask

  // chain model, the same in every tile
  // Before a capture every chain holds the pattern just shifted in. After it
  // the chains hold the response, read from the flops of a tile that the
  // flipped bit never reaches, and the next pattern unloads it.
  int chain_length [CHAIN_COUNT];
  int chain_offset [CHAIN_COUNT];
  int longest = 0;
  logic [31:0] decompressor = '0;
  logic [CHAIN_COUNT-1:0] mask = '0;
  logic [CHAIN_COUNT-1:0] shifted [$];
  logic [`STATE_BITS-1:0] response = '0;
  bit response_known = 0;
  int steps = 0;
  bit mask_load = 0;

  task automatic read_chains();
    string path;
    int file;
    int input_index;
    int length;
    int count = 0;
    int offset = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: no +chains file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", path);
    while ($fscanf(file, "%d %d", input_index, length) == 2) begin
      chain_length[input_index] = length;
      if (length > longest)
        longest = length;
      count++;
    end
    $fclose(file);
    if (count != CHAIN_COUNT)
      $fatal(1, "scan_shift: %0d chains in %s", count, path);
    for (int n = 0; n < CHAIN_COUNT; n++) begin
      chain_offset[n] = offset;
      offset += chain_length[n];
    end
    if (offset != `STATE_BITS)
      $fatal(1, "scan_shift: %0d flops in the chain lengths, %0d traced", offset, `STATE_BITS);
  endtask

  // every chain flop of every tile, in chain order
  wire [`STATE_BITS-1:0] tile_state [TILE_COUNT];

  assign tile_state[0] = `TILE_STATE_0;
  assign tile_state[1] = `TILE_STATE_1;
  assign tile_state[2] = `TILE_STATE_2;
  assign tile_state[3] = `TILE_STATE_3;
  assign tile_state[4] = `TILE_STATE_4;
  assign tile_state[5] = `TILE_STATE_5;
  assign tile_state[6] = `TILE_STATE_6;
  assign tile_state[7] = `TILE_STATE_7;

  // A flop holds its state inverted on QN, so a bit read at QN inverts once
  // more at every flop that it passes.
  function automatic logic [3:0] predicted_response();
    logic [CHAIN_COUNT-1:0] outputs;
    int step = shifted.size();
    for (int n = 0; n < CHAIN_COUNT; n++) begin
      int source = step - chain_length[n];
      if (source >= 0)
        outputs[n] = shifted[source][n] ^ chain_length[n][0];
      else if (response_known)
        outputs[n] = response[chain_offset[n] + chain_length[n] - 1 - step] ^ step[0];
      else if (mask[n])
        outputs[n] = 1'b0;
      else
        $fatal(1, "scan_shift: bench error, an unknown response is observed");
    end
    return compactor(outputs, mask);
  endfunction

  function automatic logic [`STATE_BITS-1:0] loaded_state();
    logic [`STATE_BITS-1:0] state;
    for (int n = 0; n < CHAIN_COUNT; n++)
      for (int position = 0; position < chain_length[n]; position++)
        state[chain_offset[n] + position] = shifted[shifted.size() - 1 - position][n] ^ !position[0];
    return state;
  endfunction

  // the next item of the stream, stepping the model as every tile will
  function automatic logic [7:0] next_item(logic [3:0] mask_data);
    logic [3:0] data;
    logic [3:0] expected;
    if (mask_load) begin
      mask = mask_next(mask, mask_data);
      return {4'h0, mask_data};
    end
    data = 4'($urandom);
    expected = predicted_response();
    shifted.push_back(phase_shifter(decompressor));
    decompressor = decompressor_next(decompressor, data);
    steps++;
    return {expected, data};
  endfunction

  // error counts by kind
  int window_errors = 0;
  int relay_errors = 0;
  int load_errors = 0;
  int capture_errors = 0;
  int held_errors = 0;
  int shift_errors = 0;

  // tclk rises only to shift, or in the cold reset
  always @(posedge tclk)
    if (trst_n !== 1'b0 && (test_mode !== 1'b1 || test_se !== 1'b1)) begin
      shift_errors++;
      fail($sformatf("tclk rose with test_mode %b test_se %b", test_mode, test_se), shift_errors);
    end

  // power state held through the session
  logic [`HELD_COUNT-1:0] held_at_start;
  bit in_session = 0;
  int held_checks = 0;

  function automatic void check_held();
    held_checks++;
    if ({`HELD_NETS} !== held_at_start || pwr_req !== 1'b1) begin
      held_errors++;
      fail($sformatf("a clamp enable or tile reset moved, or pwr_req fell: %b, was %b, pwr_req %b",
                     {`HELD_NETS}, held_at_start, pwr_req), held_errors);
    end
  endfunction

  always @(posedge tclk)
    if (in_session)
      check_held();

  // windows at the tile pins, and core clock pulses seen by tile 0
  wire [TILE_COUNT-1:0] windows = {
    dut.\g_tile[7].u_tile .chan_win_in , dut.\g_tile[6].u_tile .chan_win_in ,
    dut.\g_tile[5].u_tile .chan_win_in , dut.\g_tile[4].u_tile .chan_win_in ,
    dut.\g_tile[3].u_tile .chan_win_in , dut.\g_tile[2].u_tile .chan_win_in ,
    dut.\g_tile[1].u_tile .chan_win_in , dut.\g_tile[0].u_tile .chan_win_in };
  int core_edges = 0;

  always @(posedge dut.\g_tile[0].u_tile .clk)
    core_edges++;

  // One daisy pattern of SHIFT_LEN data cycles and the padding, with test_se
  // high and tclk stopped low at both ends. Under MASK_LOAD its data is the
  // mask. The flip inverts the first flop of FLIP_CHAIN in FLIP_TILE at the
  // tile's first step, so the wrong bit reaches the compactor at the tile's
  // last step of a chain of SHIFT_LEN flops.
  int window_checks = 0;
  int relay_checks = 0;
  int load_checks = 0;
  int patterns = 0;

  task automatic pattern(logic [CHAIN_COUNT-1:0] mask_value = '0, bit flip = 0);
    logic [7:0] sent [$];
    int mask_nibble = longest - 1;
    logic flipped;
    shifted.delete();
    for (int edge_count = 1; edge_count <= longest + PADDING; edge_count++) begin
      if (edge_count <= longest) begin
        logic [3:0] nibble = mask_nibble < CHAIN_COUNT / 4 ? mask_value[4 * mask_nibble +: 4] : 4'h0;
        chan_in = next_item(nibble);
        mask_nibble--;
      end else begin
        chan_in = 8'($urandom);
      end
      sent.push_back(chan_in);

      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        logic expected = edge_count > tile && edge_count <= tile + longest;
        window_checks++;
        if (windows[tile] !== expected) begin
          window_errors++;
          fail($sformatf("pattern %0d, window of tile %0d is %b before shift edge %0d, expected %b",
                         patterns, tile, windows[tile], edge_count, expected), window_errors);
        end
      end

      if (flip && edge_count == `FLIP_TILE + 1) begin
        flipped = ~`FLIP_FLOP;
        force `FLIP_FLOP = flipped;
      end
      tclk_run = 1;
      @(posedge tclk);
      tclk_run = 0;
      #(DRIVE);
      if (flip && edge_count == `FLIP_TILE + 1)
        release `FLIP_FLOP;

      if (edge_count > RELAY_DELAY) begin
        relay_checks++;
        if (chan_out !== sent[edge_count - RELAY_DELAY - 1]) begin
          relay_errors++;
          fail($sformatf("pattern %0d, chan_out is %h after shift edge %0d, expected the relayed %h",
                         patterns, chan_out, edge_count, sent[edge_count - RELAY_DELAY - 1]), relay_errors);
        end
      end
    end
    @(negedge tclk);
    #(DRIVE);

    // every tile holds the pattern before the capture
    if (!mask_load) begin
      logic [`STATE_BITS-1:0] expected = loaded_state();
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        int differing = $countones(tile_state[tile] ^ expected);
        load_checks++;
        if (differing != 0) begin
          load_errors++;
          fail($sformatf("pattern %0d, tile %0d holds %0d of %0d flops unlike the pattern shifted in",
                         patterns, tile, differing, `STATE_BITS), load_errors);
        end
      end
    end
    patterns++;
  endtask

  // The capture between patterns: test_se low with clk running, two pulses
  // on the core clock, then test_se high again with tclk still stopped.
  int captures = 0;

  task automatic capture();
    int first_edge = core_edges;
    test_se = 0;
    repeat (CAPTURE_CYCLES) @(posedge clk);
    #(DRIVE);
    if (core_edges - first_edge != CAPTURE_PULSES) begin
      capture_errors++;
      fail($sformatf("%0d core clock pulses after the fall of test_se, expected %0d",
                     core_edges - first_edge, CAPTURE_PULSES), capture_errors);
    end
    test_se = 1;
    #(DRIVE);
    check_held();
    response = tile_state[REFERENCE_TILE];
    response_known = 1;
    captures++;
  endtask

  // In test mode TEST is written with test_se high and tclk stopped, and
  // tclk stays stopped for a further period.
  task automatic write_test(bit load);
    mask_load = load;
    apb_write(TEST_ADDRESS, {8'h00, 8'(longest), 2'b00, 1'b0, load, 1'b0, 3'd7, 8'hFF});
    #(2 * TCLK_HALF);
  endtask

  // a mask, then two patterns under it
  task automatic observe(logic [CHAIN_COUNT-1:0] mask_value, bit flip = 0);
    write_test(1);
    pattern(mask_value);
    capture();
    write_test(0);
    pattern('0, flip);
    capture();
    pattern();
    capture();
  endtask

  // The mask load after the last pattern compares nothing and lasts long
  // enough for the ring to collect every fail.
  task automatic check_fail(logic [7:0] expected, string label);
    logic [31:0] fails;
    write_test(1);
    pattern('1);
    apb_read(FAIL_ADDRESS, fails);
    $display("scan_shift: %s, FAIL register %b (expected %b)", label, fails[7:0], expected);
    if (fails[7:0] !== expected)
      fail($sformatf("FAIL reads %b, expected %b", fails[7:0], expected));
  endtask

  initial begin
    logic [31:0] status;
    realtime start;

    read_chains();
    void'($urandom(13));
    start = $realtime;

    // Cold reset with every clock running. After it tclk rises only to
    // shift, so the tclk domain leaves reset at the first shift edges.
    tclk_run = 1;
    repeat (8) @(posedge pclk);
    tclk_run = 0;
    @(negedge tclk);
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    apb_write(CONTROL_ADDRESS, 32'h1);
    for (int i = 0; i < 200; i++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[2:0] == 3'd3)
        break;
    end
    if (status[2:0] != 3'd3)
      $fatal(1, "scan_shift: the tiles did not power up, STATUS %h", status);
    if (pwr_req !== 1'b1)
      fail("pwr_req is low with the tiles on");

    // one test session in daisy mode
    write_test(1);
    test_daisy = 1;
    test_mode = 1;
    repeat (4) @(posedge clk);
    #(DRIVE);
    test_se = 1;
    #(DRIVE);
    held_at_start = {`HELD_NETS};
    in_session = 1;

    // fill every chain behind a full mask
    pattern('1);
    capture();
    write_test(0);
    pattern();
    capture();

    // Chains n and n + 32 take the same phase shifter output, so with both
    // observed, equal data in chains of equal length cancels in the
    // compactor. Each half of the chains is therefore also observed alone.
    observe('0);
    observe({32'h0, 32'hFFFF_FFFF});
    observe({32'hFFFF_FFFF, 32'h0});
    check_fail(8'h00, $sformatf("good patterns, %0d steps in every tile", steps));

    // one flop inverted for one step in one tile
    capture();
    observe('0, 1);
    check_fail(8'(1 << `FLIP_TILE), $sformatf("flip in tile %0d chain %0d", `FLIP_TILE, `FLIP_INPUT));

    // end of the session
    in_session = 0;
    test_se = 0;
    repeat (CAPTURE_CYCLES) @(posedge clk);
    test_mode = 0;
    test_daisy = 0;

    $display("scan_shift: daisy, %0d chains of up to %0d flops in %0d tiles, %0d patterns, %0d captures, %0d steps",
             CHAIN_COUNT, longest, TILE_COUNT, patterns, captures, steps);
    $display("scan_shift: %0d window checks, %0d relay checks, %0d load checks of %0d flops, %0d checks of %0d held nets, %0.1f us simulated",
             window_checks, relay_checks, load_checks, `STATE_BITS, held_checks, `HELD_COUNT + 1, ($realtime - start) / 1000.0);
    if (held_checks == 0 || relay_checks == 0 || load_checks == 0 || captures == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL, %0d errors: %0d windows, %0d relayed bits, %0d loaded tiles, %0d captures, %0d held-net checks, %0d edges outside shift",
               errors, window_errors, relay_errors, load_errors, capture_errors, held_errors, shift_errors);
    $finish;
  end

endmodule
