source [file dirname [info script]]/setup.tcl

# Feed points for static IR analysis: both ends of every met5 strap that runs
# from the west edge to the east edge, as signoff's power.sources.
read_design 3_power_grid
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set inset 800    ;# 0.8 um inside the die edge, on the strap

file mkdir $build/reports
set file [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} {
    set heights {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
                lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set points {}
    foreach y [lsort -integer -unique $heights] {
        foreach x [list [expr {[$die xMin] + $inset}] [expr {[$die xMax] - $inset}]] {
            lappend points [format {["met5", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    puts $file "sources.$net = \[[join $points {, }]\]"
    utl::info FLW 50 "$net: [llength $points] feed points on [llength [lsort -unique $heights]] met5 straps"
}
close $file
