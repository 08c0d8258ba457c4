module ct_channel_fabric (
  input  logic            tclk,
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            test_se,
  input  logic            test_daisy,
  input  logic [7:0]      group,
  input  logic [2:0]      observe,
  input  logic            mask_load,
  input  logic            top_chains,
  input  logic [7:0]      shift_len,
  input  logic [7:0]      chan_in,
  output logic [7:0]      chan_out,
  input  logic [7:0]      chain_out,
  input  logic [7:0][7:0] tile_chan_out,
  input  logic [7:0]      tile_win_out,
  output logic [7:0][7:0] tile_chan_in,
  output logic [7:0]      tile_win_in,
  output logic            test_mask_load
);

  // star input registers
  logic [7:0] chan_q;
  logic se_q;

  always_ff @(posedge tclk) begin
    if (!rst_n) begin
      chan_q <= '0;
      se_q <= 1'b0;
    end else begin
      chan_q <= chan_in;
      se_q <= test_se;
    end
  end

  // daisy window generator
  // The window of tile 0 is high for the first shift_len shift edges of a
  // pattern. The count runs on the core clock, so the capture pulses between
  // two patterns, which tclk never sees, restart it, as does every clk edge
  // outside test mode.
  logic [7:0] shift_count;
  logic count_open;
  logic window;

  assign count_open = shift_count < shift_len;
  assign window = test_se & count_open;

  always_ff @(posedge core_clk) begin
    if (!test_mode || !test_se)
      shift_count <= '0;
    else if (count_open)
      shift_count <= shift_count + 8'd1;
  end

  // tile inputs
  // In daisy mode a tile's channels come from the clamp of its west
  // neighbour with no register between, as the relay register sits in the
  // tile. Tile 0 takes chan_in unregistered, so that tile 7 steps at the
  // seventh edge after tile 0 and seven cycles of padding suffice. Every
  // window is closed outside test mode, where se_q still holds the last
  // shift edge's value, so that the clk edges between two test sessions
  // flush the window relays.
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [7:0] relay;
    logic relay_window;

    if (t == 0) begin : g_first
      assign relay = chan_in;
      assign relay_window = window;
    end else begin : g_next
      assign relay = tile_chan_out[t - 1];
      assign relay_window = tile_win_out[t - 1];
    end

    assign tile_chan_in[t] = test_daisy ? relay : chan_q & {8{group[t]}};
    assign tile_win_in[t] = test_mode & ~top_chains & (test_daisy ? relay_window : se_q & group[t]);
  end

  assign test_mask_load = mask_load & test_mode;

  // channel output
  always_ff @(posedge tclk) begin
    if (!rst_n)
      chan_out <= '0;
    else if (top_chains)
      chan_out <= chain_out;
    else if (test_daisy)
      chan_out <= tile_chan_out[7];
    else
      chan_out <= tile_chan_out[observe];
  end

endmodule
