module ct_tile_test
  import ct_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                test_se,
  input  logic                test_daisy,
  input  logic                test_mask_load,
  input  logic                test_ring_load,
  input  logic [CHANNELS-1:0] chan_in,
  input  logic                chan_win_in,
  input  logic                ring_in,
  output logic [CHANNELS-1:0] chan_out,
  output logic                chan_win_out,
  output logic                ring_out
);

  localparam int STATE_WIDTH = 32;
  localparam logic [STATE_WIDTH-1:0] POLYNOMIAL = 32'h0040_0007;
  localparam int COMPACTED = 4;

  logic step;
  logic pattern_step;
  logic mask_step;
  logic [STATE_WIDTH-1:0] decompressor_q;
  logic [STATE_WIDTH-1:0] feedback;
  logic [STATE_WIDTH-1:0] inject;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] mask_q;
  logic [CHAINS-1:0] observed;
  logic [COMPACTED-1:0] compacted;
  logic [COMPACTED-1:0] expected;
  logic fail_q;

  assign step = test_mode & test_se & chan_win_in;
  assign pattern_step = step & ~test_mask_load;
  assign mask_step = step & test_mask_load;
  assign expected = chan_in[CHANNELS-1:COMPACTED];

  // decompressor
  assign feedback = decompressor_q[STATE_WIDTH-1] ? POLYNOMIAL : '0;

  for (genvar c = 0; c < COMPACTED; c++) begin : g_inject
    assign inject[8*c] = chan_in[c];
    assign inject[8*c + 7:8*c + 1] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decompressor_q <= '0;
    end else if (pattern_step) begin
      decompressor_q <= {decompressor_q[STATE_WIDTH-2:0], 1'b0} ^ feedback ^ inject;
    end
  end

  // phase shifter and chain joins
  // The second half of the chains takes other tap distances, so that no two
  // chains receive the same stream and cancel in the compactor.
  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    localparam int HALF = n / STATE_WIDTH;

    assign chain_in[n] = decompressor_q[n % STATE_WIDTH]
                       ^ decompressor_q[(n + 5 + 4*HALF) % STATE_WIDTH]
                       ^ decompressor_q[(n + 13 + 9*HALF) % STATE_WIDTH];

    ct_scan_link u_link (
      .scan_in (chain_in[n]),
      .scan_out(chain_out[n])
    );
  end

  // mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (mask_step) begin
      mask_q <= {mask_q[CHAINS-COMPACTED-1:0], chan_in[COMPACTED-1:0]};
    end
  end

  // compactor
  assign observed = chain_out & ~mask_q;

  for (genvar b = 0; b < COMPACTED; b++) begin : g_compact
    logic [CHAINS/COMPACTED-1:0] group;

    for (genvar m = 0; m < CHAINS/COMPACTED; m++) begin : g_member
      assign group[m] = observed[COMPACTED*m + b];
    end

    assign compacted[b] = ^group;
  end

  // comparator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (pattern_step && compacted != expected) begin
      fail_q <= 1'b1;
    end
  end

  // channel relay, window and ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_out <= '0;
      chan_win_out <= 1'b0;
      ring_out <= 1'b0;
    end else begin
      chan_out <= test_daisy ? chan_in : {compacted ^ expected, compacted};
      chan_win_out <= chan_win_in;
      ring_out <= test_ring_load ? fail_q : ring_in;
    end
  end

endmodule
