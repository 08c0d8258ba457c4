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
  typedef struct packed {
    logic [31:0] decompressor;
    logic [63:0] mask;
    logic fail;
  } tile_test_t;

  localparam tile_test_t TILE_TEST_RESET = '0;

  function automatic logic [31:0] decompressor_next(logic [31:0] state, logic [3:0] channels);
    logic [31:0] inject = '0;
    for (int c = 0; c < 4; c++)
      inject[8*c] = channels[c];
    return {state[30:0], 1'b0} ^ (state[31] ? FEEDBACK : 32'h0) ^ inject;
  endfunction

  function automatic logic [CHAIN_COUNT-1:0] phase_shifter(logic [31:0] state);
    logic [CHAIN_COUNT-1:0] chains;
    for (int n = 0; n < CHAIN_COUNT; n++)
      chains[n] = state[n % 32] ^ state[(n + 5 + 4*(n/32)) % 32] ^ state[(n + 13 + 9*(n/32)) % 32];
    return chains;
  endfunction

  function automatic logic [3:0] compactor(logic [CHAIN_COUNT-1:0] chains, logic [CHAIN_COUNT-1:0] mask);
    logic [3:0] response = '0;
    for (int n = 0; n < CHAIN_COUNT; n++)
      response[n % 4] ^= chains[n] & ~mask[n];
    return response;
  endfunction

  function automatic logic [CHAIN_COUNT-1:0] mask_next(logic [CHAIN_COUNT-1:0] mask, logic [3:0] channels);
    return {mask[CHAIN_COUNT-5:0], channels};
  endfunction

  // chains of length zero: each chain output is its input
  function automatic logic [3:0] tile_response(tile_test_t tile);
    return compactor(phase_shifter(tile.decompressor), tile.mask);
  endfunction

  // one cycle with test_se and the window high
  function automatic tile_test_t tile_step(tile_test_t tile, logic [7:0] channels, logic mask_load);
    tile_test_t next = tile;
    if (mask_load) begin
      next.mask = mask_next(tile.mask, channels[3:0]);
    end else begin
      if (tile_response(tile) != channels[7:4])
        next.fail = 1;
      next.decompressor = decompressor_next(tile.decompressor, channels[3:0]);
    end
    return next;
  endfunction

  function automatic logic [7:0] tile_channel_out(tile_test_t tile, logic [7:0] channels, logic daisy);
    logic [3:0] response = tile_response(tile);
    return daisy ? channels : {response ^ channels[7:4], response};
  endfunction

endpackage
