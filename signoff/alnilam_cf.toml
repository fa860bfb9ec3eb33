include = "signoff/alnilam_cf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# COVERAGE
[[coverage.exclude]]
module = "frame_control"
text = ["default"]
reason = "the frame state has six codes in a three-bit register and no input leads to the other two"
