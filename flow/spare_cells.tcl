set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENT
set content {}
set group_width 0
foreach {cell count} $spare_content {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
        utl::error FLW 140 "spare cell sky130_fd_sc_hd__$cell is not in the library"
    }
    lappend content $master $count
    incr group_width [expr {$count * [$master getWidth]}]
}
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

# OPEN ROWS
# Rows narrower than a group are left out: the tap rows at the west edge
# beside the SRAMs are a few sites wide and blocked.
set open_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $group_width} {
        lappend open_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
    }
}
set open_rows [lsort -integer -index 0 $open_rows]

# BANDS
# Abutting rows form a band: the two outer channels and the central region.
set bands {}
foreach entry $open_rows {
    lassign $entry y0 y1 x0 x1
    if {[llength $bands] && $y0 <= [lindex $bands end 3]} {
        lassign [lindex $bands end] band_x0 band_y0 band_x1 band_y1
        lset bands end [list [expr {min($band_x0, $x0)}] $band_y0 [expr {max($band_x1, $x1)}] [expr {max($band_y1, $y1)}]]
    } else {
        lappend bands [list $x0 $y0 $x1 $y1]
    }
}

# GROUP CENTRES
# Each band is cut into the fewest equal tiles whose half diagonal is at
# most spare_radius, and every tile gets a group at its centre. A point of
# a row is then never further than spare_radius from a centre, whatever
# the repair stages place there later.
set radius [expr {$spare_radius * $dbu}]
set centres {}
foreach band $bands {
    lassign $band x0 y0 x1 y1
    set best {}
    for {set ny 1} {$ny <= 2 + ($y1 - $y0) / $radius} {incr ny} {
        set half_height [expr {($y1 - $y0) / (2.0 * $ny)}]
        if {$half_height >= $radius} continue
        set nx [expr {int(ceil(($x1 - $x0) / (2.0 * sqrt($radius ** 2 - $half_height ** 2))))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
            set best [list $nx $ny]
        }
    }
    lassign $best nx ny
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend centres [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]]
        }
    }
    utl::info FLW 141 [format "spare groups on a band of %.1f x %.1f um: %d x %d" \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $nx $ny]
}

# GROUPS
# A tie cell comes before the cells whose inputs it holds, up to
# spare_tie_loads pins each. The clock, data and scan pins of the flops are
# tied too, so no spare flop is clocked, timed or on a chain. The outputs
# stay unconnected.
set record [open $build/spare_groups.txt w]
set spare_insts {}
set spare_nets {}
set group_index 0
set spare_area 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set group [format "%sg%02d" $spare_prefix $group_index]

    set insts {}
    set tie_nets {}
    set tie_loads $spare_tie_loads
    set tie_index 0
    set kinds {}
    foreach {master count} $content {
        for {set k 0} {$k < $count} {incr k} {
            set kind [regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} [$master getName] {}] {}]
            set inst [odb::dbInst_create $block $master ${group}_${kind}_[llength [lsearch -all -exact $kinds $kind]]]
            lappend kinds $kind
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {$tie_loads + [llength $inputs] > $spare_tie_loads} {
                set tie [odb::dbInst_create $block $tie_master ${group}_tie_$tie_index]
                set tie_net [odb::dbNet_create $block ${group}_tie_${tie_index}_lo]
                [$tie findITerm LO] connect $tie_net
                lappend tie_nets $tie_net
                lappend insts $tie
                set tie_loads 0
                incr tie_index
            }
            foreach iterm $inputs {
                $iterm connect $tie_net
            }
            incr tie_loads [llength $inputs]
            lappend insts $inst
        }
    }
    lappend spare_insts {*}$insts
    lappend spare_nets {*}$tie_nets

    # The cells are laid out on the spare_rows rows nearest the centre, in
    # lines of about equal width, and legalization makes room for them.
    set near_rows [lsort -real -index 0 [lmap entry $open_rows {
        lassign $entry y0 y1 x0 x1 row
        expr {$x0 <= $centre_x && $centre_x <= $x1 ? [list [expr {abs(($y0 + $y1) / 2.0 - $centre_y)}] $row] : [continue]}
    }]]
    set cells_width 0
    foreach inst $insts {
        incr cells_width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$cells_width / $spare_rows}]
    set row_index 0
    set filled 0
    foreach inst $insts {
        lappend row_insts($row_index) $inst
        incr filled [[$inst getMaster] getWidth]
        if {$filled >= $row_width && $row_index < $spare_rows - 1} {
            incr row_index
            set filled 0
        }
    }
    for {set index 0} {$index <= $row_index} {incr index} {
        set row [lindex $near_rows $index 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set length 0
        foreach inst $row_insts($index) {
            incr length [[$inst getMaster] getWidth]
        }
        set x [expr {min(max($centre_x - $length / 2, [$box xMin]), [$box xMax] - $length)}]
        set x [expr {[$box xMin] + int(($x - [$box xMin]) / $site_width) * $site_width}]
        foreach inst $row_insts($index) {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }
    unset row_insts

    puts $record [format "group %s %.3f %.3f %d" $group [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [llength $insts]]
    foreach inst $insts {
        puts $record "[$inst getName] [[$inst getMaster] getName]"
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    incr group_index
}
close $record

# DONT TOUCH
# Every spare but the flops is dont_touch, so that repair neither sizes,
# removes nor buffers it, and so are the tie nets, which repair_tie_fanout
# would otherwise split. The flops are left free, because a dont_touch flop
# stops the stock tree builder (make cts-trial), and nothing else in the
# flow changes a flop that is not timed. Supplies are connected first,
# since global_connect skips dont_touch cells.
global_connect
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
utl::info FLW 142 [format "%d spare groups of %d cells, %.0f um2" $group_index [llength $insts] [expr {$spare_area / $dbu / $dbu}]]
