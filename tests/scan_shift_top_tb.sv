`timescale 1ns/1ps
`include "scan_shift_top.svh"

module scan_shift_top_tb;

  import ct_pkg::*;

  localparam realtime CLK_HALF = 0.4545;
  localparam realtime TCLK_HALF = 2.0;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime DRIVE = 1.0;
  localparam realtime REGULATOR_NS = 200.0;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TEST_ADDRESS = 12'h00C;
  localparam logic [31:0] TOP_CHAINS = 32'h0000_2000;

  // held nets, in this order: the test-signal clamps of every tile, the
  // tile reset pins, the partial-sum clamps
  localparam int TEST_CLAMPS = TILES * (CHANNELS + 2);
  localparam int PSUM_CLAMPS = RESULT_WIDTH;
  localparam int HELD_EXPECTED = TEST_CLAMPS + TILES + PSUM_CLAMPS;

  logic clk = 0;
  logic tclk = 0;
  logic pclk = 0;
  bit clk_run = 1;
  bit tclk_run = 0;
  logic rst_n = 0;
  logic trst_n = 0;
  logic presetn = 0;
  logic act_valid = 0;
  logic [VECTOR_WIDTH-1:0] act_data = '0;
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

  // clocks; clk and tclk stop low on request
  initial forever begin
    wait (clk_run);
    #(CLK_HALF) clk = 1;
    #(CLK_HALF) clk = 0;
  end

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
  int shift_errors = 0;
  int held_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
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

  // chain lengths, by chan_in bit
  int chain_length [CHANNELS];
  int longest = 0;
  int shortest = 0;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int length;
    int count = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: no +chains file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", path);
    while ($fscanf(file, "%d %d", index, length) == 2) begin
      if (index < 0 || index >= CHANNELS || length < 1)
        $fatal(1, "scan_shift: chain %0d of length %0d in %s", index, length, path);
      chain_length[index] = length;
      if (length > longest)
        longest = length;
      if (shortest == 0 || length < shortest)
        shortest = length;
      count++;
    end
    $fclose(file);
    if (count != CHANNELS)
      $fatal(1, "scan_shift: %0d chains in %s", count, path);
  endtask

  // power state, held through every window
  logic [`HELD_COUNT-1:0] held_at_start;
  int held_checks = 0;

  function automatic void check_held();
    logic [`HELD_COUNT-1:0] held = {`HELD_NETS};
    int earlier = errors;
    held_checks++;
    if (held[PSUM_CLAMPS + TILES +: TEST_CLAMPS] !== held_at_start[PSUM_CLAMPS + TILES +: TEST_CLAMPS])
      fail($sformatf("a test-signal clamp enable moved during shift: %b", held[PSUM_CLAMPS + TILES +: TEST_CLAMPS]));
    if (held[PSUM_CLAMPS +: TILES] !== held_at_start[PSUM_CLAMPS +: TILES])
      fail($sformatf("a tile reset moved during shift: %b", held[PSUM_CLAMPS +: TILES]));
    if (held[0 +: PSUM_CLAMPS] !== held_at_start[0 +: PSUM_CLAMPS])
      fail($sformatf("a partial-sum clamp enable moved during shift, %0d of %0d high",
                     $countones(held[0 +: PSUM_CLAMPS]), PSUM_CLAMPS));
    if (pwr_req !== 1'b1)
      fail("pwr_req is not high during shift");
    if (errors != earlier)
      held_errors++;
  endfunction

  // tclk rises only to shift, or in the cold reset
  int clock_errors = 0;

  always @(posedge tclk)
    if (trst_n !== 1'b0 && (test_mode !== 1'b1 || test_se !== 1'b1)) begin
      clock_errors++;
      fail($sformatf("tclk rose with test_mode %b test_se %b", test_mode, test_se));
    end

  // One window of shift edges. A chain of n flops takes a bit at an edge and
  // hands it to the chan_out register n edges later, inverted when n is odd.
  // Each window is a test session of its own with clk stopped, so test_mode
  // and test_se rise and fall together, no capture pulse is released, and the
  // chains keep their contents from one window to the next.
  logic [7:0] sent [$];
  int bit_checks [CHANNELS];

  task automatic window(bit daisy, int edges);
    test_daisy = daisy;
    #(DRIVE);
    test_mode = 1;
    test_se = 1;
    #(DRIVE);
    held_at_start = {`HELD_NETS};
    repeat (edges) begin
      chan_in = 8'($urandom);
      sent.push_back(chan_in);
      tclk_run = 1;
      @(posedge tclk);
      tclk_run = 0;
      #(DRIVE);
      for (int c = 0; c < CHANNELS; c++) begin
        int source = sent.size() - 1 - chain_length[c];
        if (source >= 0) begin
          logic expected = sent[source][c] ^ chain_length[c][0];
          bit_checks[c]++;
          if (chan_out[c] !== expected) begin
            shift_errors++;
            fail($sformatf("chan_out[%0d] is %b after shift edge %0d, expected %b", c, chan_out[c], sent.size(), expected));
          end
        end
      end
      check_held();
    end
    @(negedge tclk);
    #(DRIVE);
    test_se = 0;
    test_mode = 0;
    #(DRIVE);
    test_daisy = 0;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] test;
    realtime start;

    read_chains();
    if (`HELD_COUNT != HELD_EXPECTED)
      $fatal(1, "scan_shift: %0d held nets found in the netlist, expected %0d", `HELD_COUNT, HELD_EXPECTED);
    void'($urandom(29));
    start = $realtime;

    // Cold reset with every clock running, then the tiles powered up through
    // APB. After it tclk rises only to shift, so the tclk domain leaves reset
    // at the first shift edges.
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

    // clk stops before test mode and stays stopped
    @(negedge clk);
    clk_run = 0;
    #(DRIVE);

    // the top's chains on the channels
    apb_write(TEST_ADDRESS, TOP_CHAINS);
    apb_read(TEST_ADDRESS, test);
    if (test !== TOP_CHAINS)
      fail($sformatf("TEST reads %h after writing %h", test, TOP_CHAINS));

    // Every window is shorter than the chains, so each checked bit stays in
    // its chain across a window boundary, and star and daisy windows take
    // turns on the same contents.
    window(0, longest / 2 + 3);
    window(1, longest / 2 + 5);
    window(0, longest / 2 + 7);
    window(1, longest / 2 + 11);

    $display("scan_shift: top, %0d chains of %0d to %0d flops, %0d shift edges, %0d checks of %0d held nets and pwr_req, %0.1f us simulated",
             CHANNELS, shortest, longest, sent.size(), held_checks, `HELD_COUNT, ($realtime - start) / 1000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked at chan_out", c, chain_length[c], bit_checks[c]);
      if (bit_checks[c] < longest)
        fail($sformatf("chain %0d had only %0d bits checked", c, bit_checks[c]));
    end
    if (held_checks == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL, %0d errors: %0d bits wrong at chan_out, %0d edges that moved a held net, %0d edges outside shift",
               errors, shift_errors, held_errors, clock_errors);
    $finish;
  end

endmodule
