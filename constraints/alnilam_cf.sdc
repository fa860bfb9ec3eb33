source /opt/signoff/sdc.tcl

# MODE AND CORNER
set mode high
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set corner all
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
}

set core_source [dict get {high clk_pll low clk_ref shift scan_clk} $mode]
set core_period [dict get {high 12.0 low 25.0 shift 50.0} $mode]
set test_value [dict get {high 0 low 0 shift 1} $mode]

# SOURCE CLOCKS
create_clock -name clk_pll -period 12.0 [get_ports clk_pll]
create_clock -name clk_ref -period 25.0 [get_ports clk_ref]
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.36 [get_clocks clk_pll]
set_clock_uncertainty -setup 0.75 [get_clocks clk_ref]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pll clk_ref scan_clk}]

# MODE PINS
# test_mode is static within a mode: it selects scan_clk and holds both functional gates closed.
set_case_analysis $test_value [get_ports test_mode]

# scan_en is 1 only while shifting, and 0 in both functional modes.
set_case_analysis $test_value [get_ports scan_en]

# CLOCK SWITCH
# Only the mode's source reaches clk_core. The other two gates are closed by
# the switch's handshake or by test_mode, which the timer cannot see through
# the gates' latches, so their outputs are held low here.
switch $mode {
    high {
        # clk_ref and scan_clk gates closed in the high-rate mode
        set_case_analysis 0 [get_pins {u_clock_switch.u_gate_ref/GCLK u_clock_switch.u_gate_scan/GCLK}]
    }
    low {
        # clk_pll and scan_clk gates closed in the low-rate mode
        set_case_analysis 0 [get_pins {u_clock_switch.u_gate_pll/GCLK u_clock_switch.u_gate_scan/GCLK}]
    }
    shift {
        # clk_pll and clk_ref gates closed while test_mode is 1
        set_case_analysis 0 [get_pins {u_clock_switch.u_gate_pll/GCLK u_clock_switch.u_gate_ref/GCLK}]
    }
}

# clk_core is defined at the switch output, with the mode's source as master.
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 \
    [get_pins u_clock_switch.u_core_nand/Y]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# SWITCH HANDSHAKE
# Each crossing ends on the first stage of a two-flop synchronizer. The bound
# keeps the wire short, and hold is meaningless between unrelated edges.
set switch_crossings {
    u_clock_switch.request*     u_clock_switch.u_pll_request_sync.stage1*
    u_clock_switch.request*     u_clock_switch.u_ref_request_sync.stage1*
    u_clock_switch.pll_enable*  u_clock_switch.u_ref_other_sync.stage1*
    u_clock_switch.pll_enable*  u_clock_switch.u_ack_sync.stage1*
    u_clock_switch.ref_enable*  u_clock_switch.u_pll_other_sync.stage1*
}
foreach {launch capture} $switch_crossings {
    # asynchronous crossing into a synchronizer, bounded for its wire
    set_max_delay 6.0 -ignore_clock_latency -from [get_cells $launch] -to [get_cells $capture]
    # no hold relation between the two clocks of a synchronizer
    set_false_path -hold -from [get_cells $launch] -to [get_cells $capture]
}

# ASYNCHRONOUS INPUTS
set asynchronous_inputs [get_ports {clk_sel clk_rst_n core_rst_n}]
# clk_sel is synchronized in clk_core and the resets clear flops asynchronously, so they carry a bound only
set_max_delay 6.0 -ignore_clock_latency -from $asynchronous_inputs
# no hold relation with any clock edge
set_false_path -hold -from $asynchronous_inputs

# DATA PORTS
set data_inputs [get_ports {tdc_valid[*] tdc_cluster[*] tdc_spad[*] tdc_time[*] tdc_cfg scan_en scan_in[*]}]
set data_outputs [get_ports {tdc_ready hist_valid[*] hist_cluster[*] hist_time[*] hist_count[*] stat_error[*]
    clk_sel_ack scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# DESIGN RULES
# The SRAM address and mask pins carry no usable Liberty limit, so the design limit holds them.
set_max_transition 1.0 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM DERATE
# The SRAM has a typical view only. Its arcs are scaled by the standard cells'
# delay ratio to typical at the corner (flow/delay_ratio.py), with the 5% of
# variation on top, and never by less than 10% either way. Without a corner
# the slowest and fastest are combined.
set sram_ratio(ss_100C_1v60) 1.658
set sram_ratio(tt_025C_1v80) 1.0
set sram_ratio(ff_n40C_1v95) 0.661
if {$corner eq "all"} {
    set sram_late [expr {$sram_ratio(ss_100C_1v60) * 1.05}]
    set sram_early [expr {$sram_ratio(ff_n40C_1v95) * 0.95}]
} else {
    set sram_late [expr {max(1.10, $sram_ratio($corner) * 1.05)}]
    set sram_early [expr {min(0.90, $sram_ratio($corner) * 0.95)}]
}
set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late $sram_late $sram_cell
set_timing_derate -cell_delay -early $sram_early $sram_cell
set_timing_derate -cell_check -late $sram_late $sram_cell
