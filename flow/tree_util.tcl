# CLUSTERING
# Points {x y item} are grouped by a few rounds of k-means. A group over 5/4
# of the target size, or wider than span (half perimeter, um), is then
# halved along its longer side. A group under half the target joins the
# nearest group that stays within both limits. Under a quarter it joins the
# nearest group up to three times the span, because a lone register would
# otherwise be clocked early, and stays alone beyond that.
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc extent {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc cluster {points size span} {
    set count [expr {max(1, ($size / 2 + [llength $points]) / $size)}]
    set points [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $points] / $count}]
        set last [expr {($index + 1) * [llength $points] / $count - 1}]
        lappend centres [centroid [lrange $points $first $last]]
    }
    for {set round 0} {$round < 10} {incr round} {
        array unset members
        foreach point $points {
            set best 0
            set best_distance 1e12
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] x y
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lappend members($best) $point
        }
        set centres {}
        foreach index [lsort -integer [array names members]] {
            lappend centres [centroid $members($index)]
        }
        set count [llength $centres]
    }

    set pending {}
    foreach index [lsort -integer [array names members]] {
        lappend pending $members($index)
    }
    set groups {}
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [extent $group] width height
        if {[llength $group] > 1 && ([llength $group] > $size * 5 / 4 || $width + $height > $span)} {
            set group [lsort -real -index [expr {$width > $height ? 0 : 1}] $group]
            set half [expr {[llength $group] / 2}]
            lappend pending [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
        } else {
            lappend groups $group
        }
    }

    set by_size {apply {{a b} {expr {[llength $a] - [llength $b]}}}}
    set groups [lsort -command $by_size $groups]
    set merged 1
    while {$merged} {
        set merged 0
        for {set small_index 0} {$small_index < [llength $groups]} {incr small_index} {
            set small [lindex $groups $small_index]
            if {[llength $small] >= $size / 2} break
            lassign [centroid $small] small_x small_y
            set best -1
            set best_distance 1e12
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set group [lindex $groups $index]
                if {$index == $small_index || [llength $group] + [llength $small] > $size * 5 / 4} continue
                lassign [extent [concat $group $small]] width height
                if {$width + $height > $span && ([llength $small] >= $size / 4 || $width + $height > 3 * $span)} continue
                lassign [centroid $group] x y
                set distance [expr {abs($x - $small_x) + abs($y - $small_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            if {$best >= 0} {
                lset groups $best [concat [lindex $groups $best] $small]
                set groups [lsort -command $by_size [lreplace $groups $small_index $small_index]]
                set merged 1
                break
            }
        }
    }
    return $groups
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# BUFFER TREE
# A net with many loads gets a tree of buffers, each at the centroid of the
# pins it drives. Loads are clustered into groups of group_size, the new
# buffer inputs are clustered again, and so on up to a single root buffer.
proc build_buffer_tree {net_name master group_size prefix} {
    set level 0
    set net [get_nets $net_name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set count 0
    while {[llength $loads] > 1} {
        set points [lmap pin $loads {list {*}[pin_location $pin] $pin}]
        set inputs {}
        set index 0
        foreach group [cluster $points $group_size 1e9] {
            set buffer [insert_buffer -buffer_cell $master -net $net -load_pins [lmap point $group {lindex $point 2}] \
                -location [centroid $group] -buffer_name ${prefix}_l${level}_$index]
            lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
            incr index
            incr count
        }
        set loads $inputs
        incr level
    }
    return $count
}
