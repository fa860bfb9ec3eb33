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
sources.VDD = [["met5", 0.800, 23.450], ["met5", 2061.840, 23.450], ["met5", 0.800, 39.040], ["met5", 2061.840, 39.040], ["met5", 0.800, 93.440], ["met5", 2061.840, 93.440], ["met5", 0.800, 147.840], ["met5", 2061.840, 147.840], ["met5", 0.800, 202.240], ["met5", 2061.840, 202.240], ["met5", 0.800, 256.640], ["met5", 2061.840, 256.640], ["met5", 0.800, 311.040], ["met5", 2061.840, 311.040], ["met5", 0.800, 365.440], ["met5", 2061.840, 365.440], ["met5", 0.800, 419.840], ["met5", 2061.840, 419.840], ["met5", 0.800, 474.240], ["met5", 2061.840, 474.240], ["met5", 0.800, 491.970], ["met5", 2061.840, 491.970], ["met5", 0.800, 528.640], ["met5", 2061.840, 528.640], ["met5", 0.800, 583.040], ["met5", 2061.840, 583.040], ["met5", 0.800, 637.440], ["met5", 2061.840, 637.440], ["met5", 0.800, 691.840], ["met5", 2061.840, 691.840], ["met5", 0.800, 746.240], ["met5", 2061.840, 746.240], ["met5", 0.800, 800.640], ["met5", 2061.840, 800.640], ["met5", 0.800, 810.050], ["met5", 2061.840, 810.050], ["met5", 0.800, 855.040], ["met5", 2061.840, 855.040], ["met5", 0.800, 909.440], ["met5", 2061.840, 909.440], ["met5", 0.800, 963.840], ["met5", 2061.840, 963.840], ["met5", 0.800, 1018.240], ["met5", 2061.840, 1018.240], ["met5", 0.800, 1072.640], ["met5", 2061.840, 1072.640], ["met5", 0.800, 1127.040], ["met5", 2061.840, 1127.040], ["met5", 0.800, 1181.440], ["met5", 2061.840, 1181.440], ["met5", 0.800, 1235.840], ["met5", 2061.840, 1235.840], ["met5", 0.800, 1278.570], ["met5", 2061.840, 1278.570], ["met5", 0.800, 1290.240], ["met5", 2061.840, 1290.240]]
sources.VSS = [["met5", 0.800, 11.840], ["met5", 2061.840, 11.840], ["met5", 0.800, 20.050], ["met5", 2061.840, 20.050], ["met5", 0.800, 66.240], ["met5", 2061.840, 66.240], ["met5", 0.800, 120.640], ["met5", 2061.840, 120.640], ["met5", 0.800, 175.040], ["met5", 2061.840, 175.040], ["met5", 0.800, 229.440], ["met5", 2061.840, 229.440], ["met5", 0.800, 283.840], ["met5", 2061.840, 283.840], ["met5", 0.800, 338.240], ["met5", 2061.840, 338.240], ["met5", 0.800, 392.640], ["met5", 2061.840, 392.640], ["met5", 0.800, 447.040], ["met5", 2061.840, 447.040], ["met5", 0.800, 495.370], ["met5", 2061.840, 495.370], ["met5", 0.800, 501.440], ["met5", 2061.840, 501.440], ["met5", 0.800, 555.840], ["met5", 2061.840, 555.840], ["met5", 0.800, 610.240], ["met5", 2061.840, 610.240], ["met5", 0.800, 664.640], ["met5", 2061.840, 664.640], ["met5", 0.800, 719.040], ["met5", 2061.840, 719.040], ["met5", 0.800, 773.440], ["met5", 2061.840, 773.440], ["met5", 0.800, 806.650], ["met5", 2061.840, 806.650], ["met5", 0.800, 827.840], ["met5", 2061.840, 827.840], ["met5", 0.800, 882.240], ["met5", 2061.840, 882.240], ["met5", 0.800, 936.640], ["met5", 2061.840, 936.640], ["met5", 0.800, 991.040], ["met5", 2061.840, 991.040], ["met5", 0.800, 1045.440], ["met5", 2061.840, 1045.440], ["met5", 0.800, 1099.840], ["met5", 2061.840, 1099.840], ["met5", 0.800, 1154.240], ["met5", 2061.840, 1154.240], ["met5", 0.800, 1208.640], ["met5", 2061.840, 1208.640], ["met5", 0.800, 1263.040], ["met5", 2061.840, 1263.040], ["met5", 0.800, 1281.970], ["met5", 2061.840, 1281.970]]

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
