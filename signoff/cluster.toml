include = "signoff/cluster.limits.toml"
design = "design.json"
# The top is timed in five modes at each corner, so its checks get three
# times the default time-outs.
patience = 3

# The routed tile's views. CI's early runs, which come before the tile is
# routed, point this at the placed tile's views. The check of the routed top
# before its ECO points final at its own folder.
[vars]
tile_views = "build/tile/views_final"
final = "build/cluster/7_final"

[files]
synth = "build/cluster/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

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
sources.VDD_C = [["M9", 25.000, 9.800], ["M9", 17.000, 9.800], ["M9", 121.000, 9.800], ["M9", 113.000, 9.800],
  ["M9", 225.000, 9.800], ["M9", 217.000, 9.800], ["M9", 321.000, 9.800], ["M9", 313.000, 9.800],
  ["M9", 425.000, 9.800], ["M9", 417.000, 9.800], ["M9", 521.000, 9.800], ["M9", 513.000, 9.800],
  ["M9", 625.000, 9.800], ["M9", 617.000, 9.800], ["M9", 73.000, 59.800], ["M9", 65.000, 59.800],
  ["M9", 169.000, 59.800], ["M9", 161.000, 59.800], ["M9", 273.000, 59.800], ["M9", 265.000, 59.800],
  ["M9", 369.000, 59.800], ["M9", 361.000, 59.800], ["M9", 473.000, 59.800], ["M9", 465.000, 59.800],
  ["M9", 569.000, 59.800], ["M9", 561.000, 59.800]]
sources.VDD_AO = [["M9", 22.200, 109.800], ["M9", 14.200, 109.800], ["M9", 126.200, 109.800], ["M9", 118.200, 109.800],
  ["M9", 222.200, 109.800], ["M9", 214.200, 109.800], ["M9", 326.200, 109.800], ["M9", 318.200, 109.800],
  ["M9", 422.200, 109.800], ["M9", 414.200, 109.800], ["M9", 526.200, 109.800], ["M9", 518.200, 109.800],
  ["M9", 622.200, 109.800], ["M9", 614.200, 109.800]]
sources.VSS = [["M9", 75.600, 9.800], ["M9", 67.600, 9.800], ["M9", 171.600, 9.800], ["M9", 163.600, 9.800],
  ["M9", 275.600, 9.800], ["M9", 267.600, 9.800], ["M9", 371.600, 9.800], ["M9", 363.600, 9.800],
  ["M9", 475.600, 9.800], ["M9", 467.600, 9.800], ["M9", 571.600, 9.800], ["M9", 563.600, 9.800],
  ["M9", 19.600, 59.800], ["M9", 11.600, 59.800], ["M9", 123.600, 59.800], ["M9", 115.600, 59.800],
  ["M9", 219.600, 59.800], ["M9", 211.600, 59.800], ["M9", 323.600, 59.800], ["M9", 315.600, 59.800],
  ["M9", 419.600, 59.800], ["M9", 411.600, 59.800], ["M9", 523.600, 59.800], ["M9", 515.600, 59.800],
  ["M9", 619.600, 59.800], ["M9", 611.600, 59.800], ["M9", 75.600, 109.800], ["M9", 67.600, 109.800],
  ["M9", 171.600, 109.800], ["M9", 163.600, 109.800], ["M9", 275.600, 109.800], ["M9", 267.600, 109.800],
  ["M9", 371.600, 109.800], ["M9", 363.600, 109.800], ["M9", 475.600, 109.800], ["M9", 467.600, 109.800],
  ["M9", 571.600, 109.800], ["M9", 563.600, 109.800]]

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
reason = "asserted asynchronously and released through the two-stage synchronizers of clk and of the cold reset"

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
from = ["u_apb_regs.group", "u_apb_regs.observe", "u_apb_regs.mask_load", "u_apb_regs.top_chains", "u_apb_regs.shift_len"]
reason = "TEST is written outside test mode, or in test mode with test_se high and tclk stopped until one tclk period after the write, as the interface specification requires (SHIFT_LEN only before the first shift edge of a pattern), so it holds while the fabric, the window counter, the tiles and the clock gates use it"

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
reason = "test_daisy holds through a test session and outside shift, as the integration notes require"

[[crossing]]
scheme = "static"
from = ["u_channel_fabric.chan_q", "u_channel_fabric.se_q", "g_tile[*].u_tile.chan_out"]
modes = ["func", "capture", "tiles_off"]
reason = "tclk is stopped while clk runs the core, so the fabric's star channel and window registers hold through a capture, and the tiles' channel outputs are taken on the next shift edge"

[[crossing]]
scheme = "static"
from = ["u_output_queue.g_entry[*].data_q", "u_skew_spine.g_slice[*].g_step[*].slice_q",
  "u_skew_spine.g_stage[*].g_drop.beat_data_q"]
to = ["u_channel_fabric.chan_out"]
modes = ["func", "capture", "tiles_off"]
reason = "the top's chains end in registers of these units (the scan stage orders each chain by placement, so the last register is named in build/cluster/reports/scan_chains.txt), and chan_out takes them only while the chains shift on tclk; in these modes tclk is stopped while clk runs the core"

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
reason = "in test mode APB only writes TEST, with test_se high and tclk stopped until one tclk period after the write, as the interface specification requires, so no test clock samples what it changes"

[[crossing]]
scheme = "static"
from = ["chan_in"]
modes = ["func", "capture", "tiles_off"]
reason = "the tester channels idle outside shift"
