package ct_model_pkg;

  localparam int DEPTH = ct_pkg::DEPTH;
  localparam int TILE_COUNT = 8;
  localparam int LANE_COUNT = 8;
  localparam int CHAIN_COUNT = 64;
  localparam int ACT_WIDTH = 64 * DEPTH;
  localparam logic [31:0] FEEDBACK = 32'h0040_0007;

  // weight store, W[t][s][l][k]
  logic signed [7:0] weight [TILE_COUNT][2][LANE_COUNT][DEPTH];
  bit weight_known [TILE_COUNT][2][DEPTH];

  function automatic void forget_weights();
    for (int t = 0; t < TILE_COUNT; t++)
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < DEPTH; k++)
          weight_known[t][s][k] = 0;
  endfunction

  function automatic int beat_tile(logic [6:0] address);
    return int'(address[6:4]);
  endfunction

  function automatic int beat_set(logic [6:0] address);
    return int'(address[3]);
  endfunction

  function automatic int beat_index(logic [6:0] address);
    return int'(address[2:0]);
  endfunction

  function automatic logic [6:0] beat_address(int tile, int set, int index);
    return {3'(tile), 1'(set), 3'(index)};
  endfunction

  // an index at or above DEPTH is accepted and changes nothing
  function automatic void write_beat(logic [6:0] address, logic [63:0] data);
    int tile = beat_tile(address);
    int set = beat_set(address);
    int index = beat_index(address);
    if (index >= DEPTH)
      return;
    for (int l = 0; l < LANE_COUNT; l++)
      weight[tile][set][l][index] = data[8*l +: 8];
    weight_known[tile][set][index] = 1;
  endfunction

  function automatic logic [7:0] activation(logic [ACT_WIDTH-1:0] vector, int element);
    return vector[8*element +: 8];
  endfunction

  // res[l] = sum over t, k of a[DEPTH*t + k] * W[t][s][l][k], modulo 2^32, unknown where an
  // unknown weight meets a nonzero activation
  function automatic logic [255:0] result(logic [ACT_WIDTH-1:0] vector, logic set, output bit known);
    logic [255:0] sums;
    known = 1;
    for (int l = 0; l < LANE_COUNT; l++) begin
      int sum = 0;
      for (int t = 0; t < TILE_COUNT; t++)
        for (int k = 0; k < DEPTH; k++) begin
          int a = int'($signed(activation(vector, DEPTH*t + k)));
          int w = int'(weight[t][set][l][k]);
          sum += a * w;
        end
      sums[32*l +: 32] = sum;
    end
    for (int t = 0; t < TILE_COUNT; t++)
      for (int k = 0; k < DEPTH; k++)
        if (!weight_known[t][set][k] && activation(vector, DEPTH*t + k) != 0)
          known = 0;
    return sums;
  endfunction

  // tile test logic
  // Chains may hold up to CHAIN_LIMIT flip-flops. Inputs shifted since the
  // chains last took data that the model cannot follow are kept in shifted,
  // the latest at index 0. The larger functions are kept out of line,
  // because inlined into every burst of the bench they make its build take
  // many times longer.
  localparam int CHAIN_LIMIT = 48;

  typedef struct packed {
    logic [CHAIN_COUNT-1:0][5:0] length;
    logic [CHAIN_COUNT-1:0] inverted;
  } chain_shape_t;

  typedef struct packed {
    logic [31:0] decompressor;
    logic [63:0] mask;
    logic fail;
    logic fail_unknown;
    logic [5:0] filled;
    logic [CHAIN_LIMIT-1:0][CHAIN_COUNT-1:0] shifted;
  } tile_test_t;

  localparam tile_test_t TILE_TEST_RESET = '0;

  function automatic logic [31:0] decompressor_next(logic [31:0] state, logic [3:0] channels);
    logic [31:0] inject = '0;
    for (int c = 0; c < 4; c++)
      inject[8*c] = channels[c];
    return {state[30:0], 1'b0} ^ (state[31] ? FEEDBACK : 32'h0) ^ inject;
  endfunction

  function automatic logic [CHAIN_COUNT-1:0] phase_shifter(logic [31:0] state);
    /* verilator no_inline_task */
    logic [CHAIN_COUNT-1:0] chains;
    for (int n = 0; n < CHAIN_COUNT; n++)
      chains[n] = state[n % 32] ^ state[(n + 5 + 4*(n/32)) % 32] ^ state[(n + 13 + 9*(n/32)) % 32];
    return chains;
  endfunction

  function automatic logic [3:0] compactor(logic [CHAIN_COUNT-1:0] chains, logic [CHAIN_COUNT-1:0] mask);
    /* verilator no_inline_task */
    logic [3:0] response = '0;
    for (int n = 0; n < CHAIN_COUNT; n++)
      response[n % 4] ^= chains[n] & ~mask[n];
    return response;
  endfunction

  function automatic logic [CHAIN_COUNT-1:0] mask_next(logic [CHAIN_COUNT-1:0] mask, logic [3:0] channels);
    return {mask[CHAIN_COUNT-5:0], channels};
  endfunction

  // nibble that step i of a load of the given length leaves in the mask
  function automatic logic [3:0] mask_nibble(logic [CHAIN_COUNT-1:0] mask, int step, int steps);
    int place = steps - 1 - step;
    return place >= 0 && place < CHAIN_COUNT / 4 ? mask[4*place +: 4] : 4'h0;
  endfunction

  // A chain of length L delivers the input of L steps earlier, inverted
  // where its flip-flops invert an odd number of times. Length zero is the
  // RTL join.
  function automatic logic [CHAIN_COUNT-1:0] chain_outputs(tile_test_t tile, chain_shape_t shape,
                                                           output logic [CHAIN_COUNT-1:0] known);
    /* verilator no_inline_task */
    logic [CHAIN_COUNT-1:0] inputs = phase_shifter(tile.decompressor);
    logic [CHAIN_COUNT-1:0] outputs;
    for (int n = 0; n < CHAIN_COUNT; n++) begin
      int length = int'(shape.length[n]);
      if (length == 0) begin
        outputs[n] = inputs[n];
        known[n] = 1;
      end else begin
        outputs[n] = tile.shifted[length - 1][n] ^ shape.inverted[n];
        known[n] = int'(tile.filled) >= length;
      end
    end
    return outputs;
  endfunction

  function automatic logic [3:0] tile_response(tile_test_t tile, chain_shape_t shape, output logic [3:0] known);
    /* verilator no_inline_task */
    logic [CHAIN_COUNT-1:0] chain_known;
    logic [CHAIN_COUNT-1:0] outputs = chain_outputs(tile, shape, chain_known);
    known = 4'hF;
    for (int n = 0; n < CHAIN_COUNT; n++)
      if (!chain_known[n] && !tile.mask[n])
        known[n % 4] = 0;
    return compactor(outputs, tile.mask);
  endfunction

  function automatic int longest_chain(chain_shape_t shape);
    /* verilator no_inline_task */
    int longest = 0;
    for (int n = 0; n < CHAIN_COUNT; n++)
      if (int'(shape.length[n]) > longest)
        longest = int'(shape.length[n]);
    return longest;
  endfunction

  // the chains took data that the model cannot follow (a capture or functional clocks)
  function automatic tile_test_t tile_forget(tile_test_t tile);
    tile_test_t next = tile;
    next.filled = '0;
    return next;
  endfunction

  // one cycle with test_se and the window high
  function automatic tile_test_t tile_step(tile_test_t tile, chain_shape_t shape, logic [7:0] channels, logic mask_load);
    /* verilator no_inline_task */
    tile_test_t next = tile;
    if (mask_load) begin
      next.mask = mask_next(tile.mask, channels[3:0]);
    end else begin
      logic [3:0] known;
      logic [3:0] response = tile_response(tile, shape, known);
      if (((response ^ channels[7:4]) & known) != 0)
        next.fail = 1;
      else if (known != 4'hF)
        next.fail_unknown = 1;
      next.shifted = {tile.shifted[CHAIN_LIMIT-2:0], phase_shifter(tile.decompressor)};
      if (int'(tile.filled) < CHAIN_LIMIT)
        next.filled = tile.filled + 6'd1;
      next.decompressor = decompressor_next(tile.decompressor, channels[3:0]);
    end
    return next;
  endfunction

  function automatic logic [7:0] tile_channel_out(tile_test_t tile, chain_shape_t shape, logic [7:0] channels,
                                                  logic daisy, output logic [7:0] known);
    /* verilator no_inline_task */
    logic [3:0] response_known;
    logic [3:0] response = tile_response(tile, shape, response_known);
    known = daisy ? 8'hFF : {response_known, response_known};
    return daisy ? channels : {response ^ channels[7:4], response};
  endfunction

endpackage
