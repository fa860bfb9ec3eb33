include = "signoff/alnilam_cf.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder, so that a copy of the layout can be judged as well
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "high"
sdc = ["constraints/alnilam_cf.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/alnilam_cf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alnilam_cf.sdc"]

# SRAM
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_model.v"]

[[timing.macro_pin]]
name = ["g_lane*.u_lane.u_state.u_sram.u_macro/addr0*", "g_lane*.u_lane.u_state.u_sram.u_macro/addr1*", "g_lane*.u_lane.u_state.u_sram.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no kit cell meets; these pins are held to the SDC's 1.0 ns limit instead"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; the chains are tested by the project's own shift simulation"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points at both ends of every met5 strap, written by flow/power_sources.tcl
sources.VDD = [["met5", 0.800, 46.240], ["met5", 2061.840, 46.240], ["met5", 0.800, 100.640], ["met5", 2061.840, 100.640], ["met5", 0.800, 155.040], ["met5", 2061.840, 155.040], ["met5", 0.800, 209.440], ["met5", 2061.840, 209.440], ["met5", 0.800, 263.840], ["met5", 2061.840, 263.840], ["met5", 0.800, 318.240], ["met5", 2061.840, 318.240], ["met5", 0.800, 372.640], ["met5", 2061.840, 372.640], ["met5", 0.800, 427.040], ["met5", 2061.840, 427.040], ["met5", 0.800, 481.440], ["met5", 2061.840, 481.440], ["met5", 0.800, 535.840], ["met5", 2061.840, 535.840], ["met5", 0.800, 590.240], ["met5", 2061.840, 590.240], ["met5", 0.800, 644.640], ["met5", 2061.840, 644.640], ["met5", 0.800, 699.040], ["met5", 2061.840, 699.040], ["met5", 0.800, 753.440], ["met5", 2061.840, 753.440], ["met5", 0.800, 807.840], ["met5", 2061.840, 807.840], ["met5", 0.800, 862.240], ["met5", 2061.840, 862.240], ["met5", 0.800, 916.640], ["met5", 2061.840, 916.640], ["met5", 0.800, 971.040], ["met5", 2061.840, 971.040], ["met5", 0.800, 1025.440], ["met5", 2061.840, 1025.440], ["met5", 0.800, 1079.840], ["met5", 2061.840, 1079.840], ["met5", 0.800, 1134.240], ["met5", 2061.840, 1134.240], ["met5", 0.800, 1188.640], ["met5", 2061.840, 1188.640], ["met5", 0.800, 1243.040], ["met5", 2061.840, 1243.040], ["met5", 0.800, 1297.440], ["met5", 2061.840, 1297.440]]
sources.VSS = [["met5", 0.800, 19.040], ["met5", 2061.840, 19.040], ["met5", 0.800, 73.440], ["met5", 2061.840, 73.440], ["met5", 0.800, 127.840], ["met5", 2061.840, 127.840], ["met5", 0.800, 182.240], ["met5", 2061.840, 182.240], ["met5", 0.800, 236.640], ["met5", 2061.840, 236.640], ["met5", 0.800, 291.040], ["met5", 2061.840, 291.040], ["met5", 0.800, 345.440], ["met5", 2061.840, 345.440], ["met5", 0.800, 399.840], ["met5", 2061.840, 399.840], ["met5", 0.800, 454.240], ["met5", 2061.840, 454.240], ["met5", 0.800, 508.640], ["met5", 2061.840, 508.640], ["met5", 0.800, 563.040], ["met5", 2061.840, 563.040], ["met5", 0.800, 617.440], ["met5", 2061.840, 617.440], ["met5", 0.800, 671.840], ["met5", 2061.840, 671.840], ["met5", 0.800, 726.240], ["met5", 2061.840, 726.240], ["met5", 0.800, 780.640], ["met5", 2061.840, 780.640], ["met5", 0.800, 835.040], ["met5", 2061.840, 835.040], ["met5", 0.800, 889.440], ["met5", 2061.840, 889.440], ["met5", 0.800, 943.840], ["met5", 2061.840, 943.840], ["met5", 0.800, 998.240], ["met5", 2061.840, 998.240], ["met5", 0.800, 1052.640], ["met5", 2061.840, 1052.640], ["met5", 0.800, 1107.040], ["met5", 2061.840, 1107.040], ["met5", 0.800, 1161.440], ["met5", 2061.840, 1161.440], ["met5", 0.800, 1215.840], ["met5", 2061.840, 1215.840], ["met5", 0.800, 1270.240], ["met5", 2061.840, 1270.240]]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "clk_rst_n"]
to = ["u_core_reset_sync.u_release_sync.stage1", "u_core_reset_sync.u_release_sync.data_out"]
reason = "both resets clear the core reset synchronizer asynchronously, and clk_core releases it through two stages"

[[crossing]]
scheme = "other"
from = ["clk_rst_n"]
reason = "clk_rst_n clears every switch flop directly, since clk_pll may be stopped through the reset. At release each flop's D equals its reset value except the first stages of the synchronizers, so no flop but a first stage can go metastable; the bench runs reset_clock and reset_both release it in every part of a switch"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clock_switch.u_select_sync.stage1"]
reason = "the select is sampled in clk_core by two flops, and acts only through the registered request"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.request", "u_clock_switch.pll_enable", "u_clock_switch.ref_enable"]
reason = "switch handshake: the request and each side's enable cross into the other clock through two flops"

# COVERAGE
[[coverage.exclude]]
module = "frame_control"
text = ["default"]
reason = "the frame state has six codes in a three-bit register and no input leads to the other two"

# HEADROOM
# Setup margin in the high-rate mode at ss, kept on release 2.0's layout for
# a later metal-only change. Every other mode, corner and hold stays at the
# specification's bars.
[[goal]]
figure = "setup_slack_high_ss_100C_1v60_ns"
min = 0.1

# HAND-OFF VIEWS
# Each committed view against the one that make views has just built from
# the final layout into the flow's build folder.
[[rebuilt]]
committed = "views/alnilam_cf.lef"
built = "$build/views/alnilam_cf.lef"

[[rebuilt]]
committed = "views/alnilam_cf_high.sdc"
built = "$build/views/alnilam_cf_high.sdc"

[[rebuilt]]
committed = "views/alnilam_cf_low.sdc"
built = "$build/views/alnilam_cf_low.sdc"

[[rebuilt]]
committed = "views/alnilam_cf_shift.sdc"
built = "$build/views/alnilam_cf_shift.sdc"

[[rebuilt]]
committed = "views/alnilam_cf_high_ss_100C_1v60.lib"
built = "$build/views/alnilam_cf_high_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/alnilam_cf_high_ff_n40C_1v95.lib"
built = "$build/views/alnilam_cf_high_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/alnilam_cf_low_ss_100C_1v60.lib"
built = "$build/views/alnilam_cf_low_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/alnilam_cf_low_ff_n40C_1v95.lib"
built = "$build/views/alnilam_cf_low_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/alnilam_cf_shift_ss_100C_1v60.lib"
built = "$build/views/alnilam_cf_shift_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/alnilam_cf_shift_ff_n40C_1v95.lib"
built = "$build/views/alnilam_cf_shift_ff_n40C_1v95.lib"
