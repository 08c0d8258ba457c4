module ct_skew_spine
  import ct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_se,
  input  logic                        chain_shift,
  input  logic [9:0]                  advance,
  input  logic                        clamps_open,
  input  logic                        test_mode,
  input  logic                        vector_valid,
  input  logic                        vector_wset,
  input  logic [VECTOR_WIDTH-1:0]     vector_data,
  input  logic                        beat_valid,
  input  logic [63:0]                 beat_data,
  input  logic [6:0]                  beat_addr,
  output logic [7:0][SLICE_WIDTH-1:0] tile_act,
  output logic [7:0]                  tile_act_valid,
  output logic [7:0]                  tile_act_wset,
  output logic [7:0][63:0]            tile_wt_data,
  output logic [7:0]                  tile_wt_we,
  output logic [7:0]                  tile_wt_set,
  output logic [7:0][2:0]             tile_wt_index,
  output logic                        east_valid,
  output logic                        psum_clamp_en,
  output logic                        busy
);

  // Stage j holds a vector j edges after its acceptance, stage 0 being the
  // input register. Tile t reads stage 2t + 1, and stage 19 is level with
  // tile 7's partial sums. Stages 2r and 2r + 1 lie in region r (the input
  // region, channels 0 to 7, the output region), which has its own copy of
  // advance.
  localparam int DROPS = 15;
  localparam int EAST = 19;

  logic [EAST:0] stage_valid;
  logic [DROPS:0] stage_wset;
  logic [DROPS:0] stage_beat_valid;
  logic [63:0] stage_beat_data [0:DROPS];
  logic [6:0] stage_beat_addr [0:DROPS];

  assign stage_valid[0] = vector_valid;
  assign stage_wset[0] = vector_wset;
  assign stage_beat_valid[0] = beat_valid;
  assign stage_beat_data[0] = beat_data;
  assign stage_beat_addr[0] = beat_addr;

  // region control gates
  logic [9:0] control_clk;

  for (genvar r = 0; r < 10; r++) begin : g_region
    ct_clock_gate u_control_gate (
      .clk         (clk),
      .enable      ((advance[r] | ~rst_n) & ~test_se),
      .test_enable (chain_shift),
      .gclk        (control_clk[r])
    );
  end

  // valid and weight beats
  logic [DROPS:1] vector_clk;

  for (genvar j = 1; j <= EAST; j++) begin : g_stage
    logic valid_q;

    always_ff @(posedge control_clk[j / 2]) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid[j - 1];
    end

    assign stage_valid[j] = valid_q;

    if (j <= DROPS) begin : g_drop
      logic beat_valid_q;
      logic beat_clk;
      logic wset_q;
      logic [63:0] beat_data_q;
      logic [6:0] beat_addr_q;

      always_ff @(posedge control_clk[j / 2]) begin
        if (!rst_n)
          beat_valid_q <= 1'b0;
        else
          beat_valid_q <= stage_beat_valid[j - 1];
      end

      ct_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (advance[j / 2] & stage_valid[j - 1] & ~test_se),
        .test_enable (chain_shift),
        .gclk        (vector_clk[j])
      );

      ct_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (advance[j / 2] & stage_beat_valid[j - 1] & ~test_se),
        .test_enable (chain_shift),
        .gclk        (beat_clk)
      );

      always_ff @(posedge vector_clk[j]) begin
        wset_q <= stage_wset[j - 1];
      end

      always_ff @(posedge beat_clk) begin
        beat_data_q <= stage_beat_data[j - 1];
        beat_addr_q <= stage_beat_addr[j - 1];
      end

      assign stage_beat_valid[j] = beat_valid_q;
      assign stage_wset[j] = wset_q;
      assign stage_beat_data[j] = beat_data_q;
      assign stage_beat_addr[j] = beat_addr_q;
    end
  end

  // activation slices
  // Slice t runs through stages 1 to 2t + 1 only, so the spine narrows by one
  // slice every two stages.
  for (genvar t = 0; t < 8; t++) begin : g_slice
    logic [SLICE_WIDTH-1:0] line [0:2*t+1];

    assign line[0] = vector_data[t*SLICE_WIDTH +: SLICE_WIDTH];

    for (genvar i = 1; i <= 2 * t + 1; i++) begin : g_step
      logic [SLICE_WIDTH-1:0] slice_q;

      always_ff @(posedge vector_clk[i]) begin
        slice_q <= line[i - 1];
      end

      assign line[i] = slice_q;
    end

    assign tile_act[t] = line[2 * t + 1];
  end

  // tile drops
  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int DROP = 2 * t + 1;
    logic [TILE_INDEX_WIDTH-1:0] target;
    logic [2:0] index;

    assign target = stage_beat_addr[DROP][6:4];
    assign index = stage_beat_addr[DROP][2:0];

    assign tile_act_valid[t] = stage_valid[DROP];
    assign tile_act_wset[t] = stage_wset[DROP];
    assign tile_wt_data[t] = stage_beat_data[DROP];
    assign tile_wt_set[t] = stage_beat_addr[DROP][3];
    assign tile_wt_index[t] = index;
    assign tile_wt_we[t] = stage_beat_valid[DROP] & (target == TILE_INDEX_WIDTH'(t)) & (int'(index) < DEPTH);
  end

  // partial-sum clamp enable
  // A copy of the last valid bit, so that the enable of the 256 clamps
  // comes straight from a register. It holds while test_se is high, because
  // the top's chains shift through stage_valid with this register's gate
  // forced open, and a clamp enable must not move during shift.
  always_ff @(posedge control_clk[EAST / 2]) begin
    if (!rst_n)
      psum_clamp_en <= 1'b0;
    else if (!test_se)
      psum_clamp_en <= stage_valid[EAST - 1] & (clamps_open | test_mode);
  end

  assign east_valid = stage_valid[EAST];
  assign busy = |stage_valid;

endmodule
