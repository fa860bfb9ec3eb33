source [file dirname [info script]]/../flow/setup.tcl
source $root/flow/settings.tcl

# MODE, CORNER AND BUDGETS
set stage 8_cts
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
set mode high
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
# The SDC reads SIGNOFF_CORNER for the SRAM derate, so the corner is named
# there too.
set corner_name ss_100C_1v60
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner_name $::env(SIGNOFF_CORNER)
}
set clock_corner [dict get {ss_100C_1v60 ss ff_n40C_1v95 ff} $corner_name]
set insertion_limit 3.5
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set source_port [dict get {high clk_pll low clk_ref shift scan_clk} $mode]

# TIMING SETUP
set ::clock_tree_built 1
read_design $stage
read_constraints
set_propagated_clock [all_clocks]
if {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# SINKS
# Every edge-triggered clk_core register and both clock pins of each SRAM.
set sinks [all_registers -clock clk_core -clock_pins -edge_triggered]
foreach pin [get_pins -hierarchical */clk0] {
    lappend sinks $pin
}
foreach pin [get_pins -hierarchical */clk1] {
    lappend sinks $pin
}
set sinks [lsort -unique $sinks]

# LATENCY PER SINK
# The rising edge's late arrival at the clock pin, counted from the source
# port, for this corner's tag. clk_core rises at 0 ns, so the arrival is the
# latency.
proc sink_latency {pin corner} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

sta::worst_slack_cmd max
set latencies {}
set missing {}
foreach pin $sinks {
    set latency [sink_latency $pin $clock_corner]
    if {$latency eq ""} {
        lappend missing [get_full_name $pin]
    } else {
        lappend latencies [list $latency $pin]
    }
}

# FIGURES
set failures {}
if {[llength $missing]} {
    lappend failures "[llength $missing] sinks without a clk_core arrival, first [lindex $missing 0]"
}
if {![llength $latencies]} {
    lappend failures "no clk_core sink found"
    set latencies {{0 none}}
}
set latencies [lsort -real -index 0 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set total 0.0
foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $latencies]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set sram_times {}
foreach entry $latencies {
    if {[regexp {/clk[01]$} [get_full_name [lindex $entry 1]]]} {
        lappend sram_times [lindex $entry 0]
    }
}

puts [format "CLOCK mode %s corner %s source %s parasitics %s sinks %d (SRAM clock pins %d)" \
    $mode $corner_name $source_port $parasitics [llength $latencies] [llength $sram_times]]
puts [format "CLOCK insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" [lindex $earliest 0] $mean [lindex $latest 0] $skew]
if {[llength $sram_times]} {
    puts [format "CLOCK SRAM clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
}
puts [format "CLOCK earliest %s" [get_full_name [lindex $earliest 1]]]
puts [format "CLOCK latest %s" [get_full_name [lindex $latest 1]]]
set worst {}
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $clock_corner -sort_by_slack] 0]
    lappend worst [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}
puts [format "CLOCK setup wns %s ns, hold wns %s ns at %s" {*}$worst $corner_name]
if {[lindex $latest 0] > $insertion_limit} {
    lappend failures [format "insertion delay %.3f ns over %.3f ns" [lindex $latest 0] $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
}

# SLOWEST AND FASTEST CLOCK PATHS
foreach entry [list $latest $earliest] {
    report_checks -rise_to [lindex $entry 1] -unconstrained -path_delay max -corner $clock_corner \
        -fields {cap slew fanout input_pins} -digits 3
}

if {[llength $failures]} {
    puts "CLOCK FAIL [join $failures {; }]"
    exit 1
}
puts "CLOCK PASS"
