include = "signoff/cluster.limits.toml"
design = "design.json"
# The top is timed in five modes at each corner, so its checks get three
# times the default time-outs.
patience = 3

# The routed tile's views. CI's early runs, which come before the tile is
# routed, point this at the placed tile's views.
[vars]
tile_views = "build/tile/views_final"

[files]
synth = "build/cluster/1_synth.v"
odb = "build/cluster/7_final.odb"
gds = "build/cluster/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_clocks.sdc", "constraints/cluster_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster_clocks.sdc", "constraints/cluster_capture.sdc"]

[[mode]]
name = "shift_star"
sdc = ["constraints/cluster_clocks.sdc", "constraints/cluster_shift_star.sdc"]

[[mode]]
name = "shift_daisy"
sdc = ["constraints/cluster_clocks.sdc", "constraints/cluster_shift_daisy.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/cluster_clocks.sdc", "constraints/cluster_tiles_off.sdc"]

[[macro]]
name = "ct_tile"
lef = "$tile_views/ct_tile.lef"
lib = { slow = "$tile_views/ct_tile_SS.lib", typical = "$tile_views/ct_tile_TT.lib", fast = "$tile_views/ct_tile_FF.lib" }
gds = "build/tile/7_final.gds"

# Supplies are fed at the bumps, each at the M9 straps of its rail under its
# 16 um pad, as the power grid stage places them (bumps.csv).
[power]
sources.VDD_C = [["M9", 49.000, 34.805], ["M9", 41.000, 34.805], ["M9", 145.000, 34.805], ["M9", 137.000, 34.805],
  ["M9", 249.000, 34.805], ["M9", 241.000, 34.805], ["M9", 345.000, 34.805], ["M9", 337.000, 34.805],
  ["M9", 449.000, 34.805], ["M9", 441.000, 34.805], ["M9", 545.000, 34.805], ["M9", 537.000, 34.805],
  ["M9", 97.000, 84.805], ["M9", 89.000, 84.805], ["M9", 201.000, 84.805], ["M9", 193.000, 84.805],
  ["M9", 297.000, 84.805], ["M9", 289.000, 84.805], ["M9", 401.000, 84.805], ["M9", 393.000, 84.805],
  ["M9", 497.000, 84.805], ["M9", 489.000, 84.805]]
sources.VDD_AO = [["M9", 46.200, 84.805], ["M9", 38.200, 84.805], ["M9", 350.200, 84.805], ["M9", 342.200, 84.805],
  ["M9", 598.200, 84.805], ["M9", 590.200, 84.805]]
sources.VSS = [["M9", 99.600, 34.805], ["M9", 91.600, 34.805], ["M9", 195.600, 34.805], ["M9", 187.600, 34.805],
  ["M9", 299.600, 34.805], ["M9", 291.600, 34.805], ["M9", 395.600, 34.805], ["M9", 387.600, 34.805],
  ["M9", 499.600, 34.805], ["M9", 491.600, 34.805], ["M9", 595.600, 34.805], ["M9", 587.600, 34.805],
  ["M9", 147.600, 84.805], ["M9", 139.600, 84.805], ["M9", 251.600, 84.805], ["M9", 243.600, 84.805],
  ["M9", 451.600, 84.805], ["M9", 443.600, 84.805], ["M9", 547.600, 84.805], ["M9", 539.600, 84.805]]

# The datapath units' flops become scan flops after synthesis, and eight
# chains are stitched between chan_in and the scan links, which the RTL joins
# directly. With test_se at 0 every scan flop takes its functional input. The
# links' inputs are held because, with TEST.TOP_CHAINS set, chan_out shows the
# chains in the layout and chan_in in the RTL.
[[inserted]]
hold = { test_se = 0, "g_chain*.u_scan_link.u_buffer/A" = 0 }
stage = "layout"
reason = "the top's scan flops and chains are inserted after synthesis, between chan_in and the scan links, which the RTL joins directly"

# register map
# Address bits 1:0 are ignored, and no writable register holds these data
# bits. A read data bit that no register defines and that is 0 in ID reads 0
# at every address.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[11]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface specification ignores address bits 1:0, and CONTROL and TEST have no bit 11, 14, 15 or 31:24"

[[allow]]
what = "constant_output"
names = ["apb_prdata[11]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[24]", "apb_prdata[26]",
  "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register of the interface specification defines these bits, and ID holds 0 in them"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the two-stage synchronizers of clk and of the cold reset; it also clears the test-enable synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "asserted asynchronously and released through the two-stage synchronizers of tclk and of the compare ring collector"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asserted asynchronously and released through the two-stage synchronizers of pclk and of the cold reset"

# handshakes between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the regulator's answer, taken into the power controller through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_ctrl.run_q", "u_run_ctrl.clamps_open", "u_run_ctrl.run_stopped", "u_compare_ring.fail"]
reason = "the four-phase run request and its acknowledges, and the sticky fail bits, each held until the other side has seen it through a two-stage synchronizer"

# test configuration
[[crossing]]
scheme = "static"
from = ["u_apb_regs.group", "u_apb_regs.observe", "u_apb_regs.mask_load", "u_apb_regs.top_chains"]
reason = "TEST is written only outside test mode, as the interface specification requires, and holds while the fabric, the tiles and the clock gates use it"

# The SDC bounds test_se in every test mode, so the checker takes it as a
# synchronous input and finds no crossing into its synchronizer.
[[crossing]]
scheme = "static"
from = ["test_se"]
modes = ["capture", "shift_star", "shift_daisy"]
reason = "test_se rises before the first shift edge and falls five clk periods ahead of the launch pulse, bounded by a set_max_delay in each test mode; the test clock controller sees its fall through a two-stage synchronizer on clk"

[[crossing]]
scheme = "static"
from = ["test_daisy"]
reason = "test_daisy holds through a test session and is low outside test"

[[crossing]]
scheme = "static"
from = ["u_channel_fabric.chan_q", "u_channel_fabric.se_q", "u_channel_fabric.window_q", "g_tile[*].u_tile.chan_out"]
modes = ["func", "capture", "tiles_off"]
reason = "tclk is stopped while clk runs the core, so the fabric's channel and window registers hold through a capture, and the tiles' channel outputs are taken on the next shift edge"

[[crossing]]
scheme = "static"
from = ["u_output_queue.g_entry[0].data_q[254]", "u_skew_spine.g_slice[*].g_step[*].slice_q", "u_skew_spine.g_stage[*].g_drop.beat_data_q"]
to = ["u_channel_fabric.chan_out"]
modes = ["func", "capture", "tiles_off"]
reason = "the top's chains end in these registers, and chan_out takes them only while the chains shift on tclk; in these modes tclk is stopped while clk runs the core"

# ports that idle in a mode
[[crossing]]
scheme = "static"
from = ["act_valid", "act_data", "act_wset", "wt_valid", "wt_data", "wt_addr", "res_ready"]
modes = ["capture", "shift_star", "shift_daisy"]
reason = "the tester holds the operand and result ports through a capture and while the chains shift"

[[crossing]]
scheme = "static"
from = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["capture", "shift_star", "shift_daisy"]
reason = "APB is idle in test mode"

[[crossing]]
scheme = "static"
from = ["chan_in"]
modes = ["func", "capture", "tiles_off"]
reason = "the tester channels idle outside shift"
