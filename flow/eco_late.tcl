# SECOND ECO ROUND
# The first round's script, flow/eco_round.tcl, run with the procedures of
# flow/eco_late_util.tcl defined over those of flow/eco_util.tcl as soon as
# that file has been read. The first round's scripts stay as they made its
# layout, and this round mends what they left (see eco_late_util.tcl).
proc eco_late_procedures {command code result op} {
    set file [lindex $command end]
    if {[file tail $file] eq "eco_util.tcl"} {
        uplevel #0 [list source [file join [file dirname $file] eco_late_util.tcl]]
    }
}
trace add execution source leave eco_late_procedures
source [file join [file dirname [info script]] eco_round.tcl]
