# ----------------------------------------------------------------------------
# clock_tree.tcl  Leaf, gate and branch levels of the clock tree
# ----------------------------------------------------------------------------

# ============================================================================
# Sink clustering
# ============================================================================
# Points are {key x y} in microns. A group is split along its longer side
# until it holds at most max_count points within max_diameter (half
# perimeter). The first part of each split takes a whole number of full
# groups, so that most groups come out full.
#
# A group with a diameter limit never holds points on both sides of a macro
# within its width: their net would run round the macro, far longer than
# the half perimeter says. Trial t13 put a register below a macro on a leaf
# in the channel above it (1.06 ns of port skew), and a leaf below a macro
# drove a BIST clock pin on its north edge (185 ps of clock slew). Such a
# group is split at the macro's middle. The lowest root level splits so too
# while that still merges nodes: in run signoff-13 a buf_2 there drove a net
# round the lower Ipatov macro (0.187 pF), and nine input registers took
# their clock 0.6 ns after the mean. Split at every root level, the tree of
# trial t19 grew a sixth level and its mean arrival rose by 0.24 ns.
proc cluster_points {points max_count max_diameter {macro_split 1}} {
    set count [llength $points]
    if {$count == 0} {
        return {}
    }
    if {$count > 1 && $macro_split} {
        set middle [straddled_macro $points]
        if {$middle ne ""} {
            set below {}
            set above {}
            foreach point $points {
                if {[lindex $point 2] > $middle} {
                    lappend above $point
                } else {
                    lappend below $point
                }
            }
            return [concat \
                [cluster_points $below $max_count $max_diameter $macro_split] \
                [cluster_points $above $max_count $max_diameter $macro_split]]
        }
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $max_count && $width + $height <= $max_diameter} {
        return [list $points]
    }
    if {$count == 1} {
        return [list $points]
    }

    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set groups [expr {($count + $max_count - 1) / $max_count}]
    if {$groups >= 2} {
        set first [expr {$max_count * (($groups + 1) / 2)}]
        if {$first >= $count} {
            set first [expr {$count / 2}]
        }
    } else {
        set first [expr {$count / 2}]
    }
    return [concat \
        [cluster_points [lrange $sorted 0 [expr {$first - 1}]] $max_count $max_diameter $macro_split] \
        [cluster_points [lrange $sorted $first end] $max_count $max_diameter $macro_split]]
}

# Macro outlines {x0 y0 x1 y1} in microns, read once.
proc macro_boxes {} {
    global dbu macro_box_list
    if {[info exists macro_box_list]} {
        return $macro_box_list
    }
    set macro_box_list {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_box_list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]
    }
    return $macro_box_list
}

# The middle height of the first macro that has points of the group both
# above and below it within its width, or "" if there is none. A pin on a
# macro's edge counts on that edge's side.
proc straddled_macro {points} {
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        set above 0
        set below 0
        foreach point $points {
            lassign $point key x y
            if {$x < $x0 || $x > $x1} continue
            if {$y >= $y1 - 1.0} {
                set above 1
            } elseif {$y <= $y0 + 1.0} {
                set below 1
            }
        }
        if {$above && $below} {
            return [expr {($y0 + $y1) / 2.0}]
        }
    }
    return ""
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ============================================================================
# Database edits
# ============================================================================
proc iterm_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc place_at {inst location} {
    global dbu
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name {type CLOCK}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
    return $net
}

# A buffer that drives the given load pins from a new net, placed at their
# centroid.
proc drive_group {master name net_name input_net group {type CLOCK}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [new_clock_net $net_name $type]
    foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    place_at $inst [centroid $group]
    return $inst
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

proc gate_output {gate} {
    [$gate findITerm GCLK] getNet
}

# ============================================================================
# Leaf, gate and branch levels
# ============================================================================
# Every register sees the same structure below the root tree: a gate or a
# branch buffer of similar delay, then a leaf buffer, then the register.
# Gates are cloned so that each copy drives a compact group of leaf
# buffers next to its registers.
proc build_lower_levels {root_net settings report} {
    global dbu
    set block [ord::get_db_block]
    set leaf_master   [[ord::get_db] findMaster [dict get $settings leaf_cell]]
    set branch_master [[ord::get_db] findMaster [dict get $settings branch_cell]]
    set leaf_count    [dict get $settings leaf_count]
    set leaf_diameter [dict get $settings leaf_diameter]
    set group_count   [dict get $settings group_count]
    set group_diameter [dict get $settings group_diameter]
    set root [$root_net getName]

    set free  {}
    set gates {}
    foreach iterm [load_iterms $root_net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
        } else {
            lappend free [iterm_point $iterm]
        }
    }

    set leaf_index 0
    set leaves_of {}

    # Gated registers
    foreach gate $gates {
        set gated_net [gate_output $gate]
        set sinks {}
        foreach iterm [load_iterms $gated_net] {
            if {[is_clock_gate [$iterm getInst]]} {
                error "clock_tree.tcl: gate [$gate getName] drives another gate"
            }
            lappend sinks [iterm_point $iterm]
        }
        set leaves {}
        foreach group [cluster_points $sinks $leaf_count $leaf_diameter] {
            set leaf [drive_group $leaf_master clkleaf_${leaf_index}_$root \
                clkleaf_net_${leaf_index}_$root $gated_net $group]
            incr leaf_index
            lappend leaves [iterm_point [$leaf findITerm A]]
        }
        dict set leaves_of [$gate getName] $leaves
    }

    # Ungated registers and SRAMs
    set free_leaves {}
    foreach group [cluster_points $free $leaf_count $leaf_diameter] {
        set leaf [drive_group $leaf_master clkleaf_${leaf_index}_$root \
            clkleaf_net_${leaf_index}_$root $root_net $group]
        incr leaf_index
        lappend free_leaves [iterm_point [$leaf findITerm A]]
    }

    # Gate copies
    set fp [open $report a]
    set clone_count 0
    foreach gate $gates {
        set gated_net [gate_output $gate]
        set groups [cluster_points [dict get $leaves_of [$gate getName]] $group_count $group_diameter]
        set first 1
        foreach group $groups {
            if {$first} {
                # The original gate keeps its net and takes the first group.
                set first 0
                foreach point [concat {*}[lrange $groups 1 end]] {
                    [lindex $point 0] disconnect
                }
                place_at $gate [centroid $group]
                continue
            }
            set name [$gate getName]_clone_$clone_count
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                set source [$gate findITerm $pin]
                if {$source eq "NULL" || [$source getNet] eq "NULL"} continue
                [$clone findITerm $pin] connect [$source getNet]
            }
            set output [new_clock_net ${name}_gclk]
            [$clone findITerm GCLK] connect $output
            foreach point $group {
                [lindex $point 0] connect $output
            }
            place_at $clone [centroid $group]
            incr clone_count
        }
        puts $fp [format "%-48s %3d leaves %2d copies" [$gate getName] \
            [llength [dict get $leaves_of [$gate getName]]] [llength $groups]]
    }

    # Branch buffers for the ungated leaves
    set branch_index 0
    foreach group [cluster_points $free_leaves $group_count $group_diameter] {
        foreach point $group {
            [lindex $point 0] disconnect
        }
        drive_group $branch_master clkbranch_${branch_index}_$root \
            clkbranch_net_${branch_index}_$root $root_net $group
        incr branch_index
    }
    puts $fp [format "%s: %d leaf buffers, %d gates, %d gate copies, %d branch buffers" \
        $root $leaf_index [llength $gates] $clone_count $branch_index]
    close $fp
}

# ============================================================================
# Root tree
# ============================================================================
# Eight-way levels are built bottom-up over the gates and branch buffers,
# so every sink has the same depth. The top buffer is driven from a root
# buffer at the clock pin, with repeaters on the trunk between them.
proc build_upper_levels {root_net settings report} {
    global dbu
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $settings tree_cell]]
    set root_master [[ord::get_db] findMaster [dict get $settings root_cell]]
    set segment [dict get $settings trunk_segment]
    set root [$root_net getName]

    set nodes [lmap iterm [load_iterms $root_net] {iterm_point $iterm}]
    set level 0
    set buffers 0
    if {[dict get $settings upper_levels] eq "trunk"} {
        set root_buffer [drive_group $root_master clkroot_$root clkroot_net_$root $root_net $nodes]
        set bterm [lindex [$root_net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        place_at $root_buffer [legal_location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 8.0}]]]
        return
    }
    while {[llength $nodes] > 1} {
        set next {}
        set index 0
        set groups [cluster_points $nodes [dict get $settings tree_count] 1e9 [expr {$level == 0}]]
        if {[llength $groups] == [llength $nodes]} {
            set groups [cluster_points $nodes [dict get $settings tree_count] 1e9 0]
        }
        foreach group $groups {
            set buffer [drive_group $master clktree_${level}_${index}_$root \
                clktree_net_${level}_${index}_$root $root_net $group]
            lappend next [iterm_point [$buffer findITerm A]]
            incr index
        }
        incr buffers $index
        set nodes $next
        incr level
    }

    # Trunk from the pin
    set bterm [lindex [$root_net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set pin [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    lassign [lindex $nodes 0] top_iterm top_x top_y
    set distance [expr {abs($top_x - [lindex $pin 0]) + abs($top_y - [lindex $pin 1])}]
    set repeaters [expr {max(0, int(ceil($distance / $segment)) - 1)}]
    set target [lindex $nodes 0]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        # Along the trunk: west or east first at the pin's height, then north.
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set along [expr {$fraction * $distance}]
        set run_x [expr {abs($top_x - [lindex $pin 0])}]
        if {$along <= $run_x} {
            set x [expr {[lindex $pin 0] + ($top_x > [lindex $pin 0] ? 1 : -1) * $along}]
            set y [lindex $pin 1]
        } else {
            set x $top_x
            set y [expr {[lindex $pin 1] + ($top_y > [lindex $pin 1] ? 1 : -1) * ($along - $run_x)}]
        }
        set repeater [drive_group $root_master clktrunk_${index}_$root clktrunk_net_${index}_$root \
            $root_net [list $target]]
        place_at $repeater [legal_location [list $x $y]]
        set target [iterm_point [$repeater findITerm A]]
    }
    set root_buffer [drive_group $root_master clkroot_$root clkroot_net_$root $root_net [list $target]]
    place_at $root_buffer [legal_location [list [lindex $pin 0] [expr {[lindex $pin 1] + 8.0}]]]

    set fp [open $report a]
    puts $fp [format "%s: %d levels, %d tree buffers, trunk %.0f um with %d repeaters" \
        $root $level $buffers $distance $repeaters]
    close $fp
}

# The nearest point of the core rows.
proc legal_location {location} {
    global core_boxes
    lassign $location x y
    set best {}
    set best_distance 1e18
    foreach box $core_boxes {
        lassign $box x0 y0 x1 y1
        set cx [expr {min(max($x, $x0), $x1)}]
        set cy [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cx $cy]
        }
    }
    return $best
}

proc core_row_boxes {} {
    global dbu
    set boxes [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set key "[$box xMin] [$box xMax]"
        if {![dict exists $boxes $key]} {
            dict set boxes $key [list [$box yMin] [$box yMax]]
        } else {
            lassign [dict get $boxes $key] low high
            dict set boxes $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        }
    }
    set result {}
    dict for {key span} $boxes {
        lassign $key x0 x1
        lassign $span y0 y1
        lappend result [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {($x1 - 30 * 0.48 * $dbu) / double($dbu)}] [expr {($y1 - 3.78 * $dbu) / double($dbu)}]]
    }
    return $result
}

# ============================================================================
# Arrival balance
# ============================================================================
# The levels are sized from the top of the tree down, each against the
# arrivals at the registers and SRAM clock pins below it. Every buffer of a
# level is tried at each size, the whole level at once, and the delay from
# its input to the sinks of its cone is read at each size and added to its
# input arrival as the tree stands. One arrival target is chosen for the
# level, the one for which the predicted spread over all sinks (those below
# cells of fixed size, the clock gates, included) is least; within 10 ps of
# that spread the latest target is taken, since smaller buffers draw less
# power. Each buffer then takes the size whose mean sink arrival comes
# closest to the target within the slew limit. An early branch is so slowed
# by smaller buffers and a late one sped up, and the spread does not add up
# from level to level.
proc balance_arrivals {names sizes fixed slew_limit} {
    if {![llength $names]} {
        return "no buffers"
    }
    set cones [dict create]
    foreach name [concat $names $fixed] {
        dict set cones $name [cone_sinks $name]
    }
    # Input arrivals, and the sinks below the cells of fixed size, as the
    # tree stands
    estimate_tree_parasitics
    set input [dict create]
    foreach name $names {
        dict set input $name [input_arrival $name]
    }
    set fixed_low  1e9
    set fixed_high -1e9
    foreach name $fixed {
        lassign [sink_arrivals [dict get $cones $name]] mean low high
        set fixed_low  [expr {min($fixed_low, $low)}]
        set fixed_high [expr {max($fixed_high, $high)}]
    }
    # Delay from each buffer's input to its sinks at each size, added to
    # its input arrival as the tree stands
    set predicted [dict create]
    foreach size $sizes {
        foreach name $names {
            replace_cell [get_cells $name] $size
        }
        estimate_tree_parasitics
        foreach name $names {
            set shift [expr {[dict get $input $name] - [input_arrival $name]}]
            dict set predicted $name $size [concat \
                [lmap value [sink_arrivals [dict get $cones $name]] {expr {$value + $shift}}] \
                [output_slew $name]]
        }
    }

    # Allowed sizes of each buffer, by the slew limit (the largest size
    # stays allowed if none meets it)
    set allowed [dict create]
    set lowest 1e9
    set highest -1e9
    foreach name $names {
        set sizes_ok {}
        foreach size $sizes {
            if {[lindex [dict get $predicted $name $size] 3] <= $slew_limit} {
                lappend sizes_ok $size
            }
        }
        if {![llength $sizes_ok]} {
            set sizes_ok [list [lindex $sizes end]]
        }
        dict set allowed $name $sizes_ok
        foreach size $sizes_ok {
            set mean [lindex [dict get $predicted $name $size] 0]
            set lowest  [expr {min($lowest, $mean)}]
            set highest [expr {max($highest, $mean)}]
        }
    }

    set spreads {}
    for {set target $lowest} {$target <= $highest + 1e-6} {set target [expr {$target + 0.005}]} {
        set low  $fixed_low
        set high $fixed_high
        foreach name $names {
            set chosen [choose_size [dict get $predicted $name] [dict get $allowed $name] $target]
            lassign [dict get $predicted $name $chosen] mean early late
            set low  [expr {min($low, $early)}]
            set high [expr {max($high, $late)}]
        }
        lappend spreads [list $target [expr {$high - $low}]]
    }
    set least [tcl::mathfunc::min {*}[lmap pair $spreads {lindex $pair 1}]]
    foreach pair $spreads {
        lassign $pair target spread
        if {$spread <= $least + 0.010} {
            set best_target $target
            set best_spread $spread
        }
    }

    set histogram [dict create]
    foreach name $names {
        set chosen [choose_size [dict get $predicted $name] [dict get $allowed $name] $best_target]
        replace_cell [get_cells $name] $chosen
        dict incr histogram $chosen
    }
    estimate_tree_parasitics
    return [list [format "target %.3f ns, predicted spread %.3f ns" $best_target $best_spread] $histogram]
}

# Parasitics of the balance: placement estimates, global routes, or the
# routed extraction that the caller has read.
set tree_parasitics placement

proc estimate_tree_parasitics {} {
    switch $::tree_parasitics {
        placement    { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        extracted    {}
        default      { error "clock_tree.tcl: unknown tree parasitics $::tree_parasitics" }
    }
}

proc choose_size {predicted allowed target} {
    set chosen [lindex $allowed 0]
    set best 1e9
    foreach size $allowed {
        set error [expr {abs([lindex [dict get $predicted $size] 0] - $target)}]
        if {$error < $best} {
            set best $error
            set chosen $size
        }
    }
    return $chosen
}

# The clock pins of the registers and SRAMs below a tree cell, through
# buffers and clock gates.
proc cone_sinks {name} {
    set block [ord::get_db_block]
    set pending [list [tree_cell_output [$block findInst $name]]]
    set sinks {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} {
                lappend pending [tree_cell_output $inst]
            } elseif {$master ne "sg13g2_antennanp"} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc tree_cell_output {inst} {
    foreach pin {X GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "clock_tree.tcl: [$inst getName] is no tree cell"
}

proc input_arrival {name} {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            return [get_property $pin arrival_max_rise]
        }
    }
    error "clock_tree.tcl: $name has no clock input"
}

# Mean, earliest and latest arrival at a list of sink pins, at the slow
# corner.
proc sink_arrivals {pins} {
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum  [expr {$sum + $arrival}]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list [expr {$sum / max(1, [llength $pins])}] $low $high]
}

proc output_slew {name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# ============================================================================
# Clock tuning on the routed block
# ============================================================================
# The register clock pins of one clock and the SRAM pins that it reaches.
proc clock_sinks {clock} {
    set sinks [all_registers -clock $clock -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            foreach found [get_property $pin clocks] {
                if {[get_name $found] eq $clock && [lsearch -exact $sinks $pin] < 0} {
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}

# Mean, earliest and latest sink arrival at the slow corner, and the spread.
proc clock_spread {clock} {
    lassign [sink_arrivals [clock_sinks $clock]] mean low high
    return [list $mean $low $high [expr {$high - $low}]]
}

# The window of the given width that leaves the fewest sinks outside it,
# as {low high}.
proc arrival_window {clock width} {
    set arrivals [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]]
    set count [llength $arrivals]
    set best_outside $count
    set best_low [lindex $arrivals 0]
    set last 0
    for {set first 0} {$first < $count} {incr first} {
        set low [lindex $arrivals $first]
        while {$last < $count && [lindex $arrivals $last] <= $low + $width} {
            incr last
        }
        set outside [expr {$count - ($last - $first)}]
        if {$outside < $best_outside} {
            set best_outside $outside
            set best_low $low
        }
    }
    return [list $best_low [expr {$best_low + $width}]]
}

# Each buffer of a level is tried at each size with the parasitics as they
# stand, as in balance_arrivals. A buffer changes size only where its cone
# reaches outside the arrival window and another size brings its earliest
# and latest sinks closer to the window by more than 5 ps, so cells whose
# sinks lie inside keep their size. Returns the resized names.
proc tune_arrivals {names sizes window slew_limit} {
    lassign $window low high
    set cones    [dict create]
    set input    [dict create]
    set original [dict create]
    foreach name $names {
        dict set cones $name [cone_sinks $name]
        dict set input $name [input_arrival $name]
        dict set original $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    set predicted [dict create]
    foreach size $sizes {
        foreach name $names {
            replace_cell [get_cells $name] $size
        }
        foreach name $names {
            set shift [expr {[dict get $input $name] - [input_arrival $name]}]
            dict set predicted $name $size [concat                 [lmap value [sink_arrivals [dict get $cones $name]] {expr {$value + $shift}}]                 [output_slew $name]]
        }
    }

    set resized {}
    foreach name $names {
        set current [dict get $original $name]
        set chosen  $current
        if {[dict exists $predicted $name $current]} {
            lassign [dict get $predicted $name $current] mean early late
            set best [expr {max(0.0, $late - $high) + max(0.0, $low - $early)}]
            set start $best
            foreach size $sizes {
                lassign [dict get $predicted $name $size] mean early late slew
                if {$slew > $slew_limit && $size ne $current} continue
                set cost [expr {max(0.0, $late - $high) + max(0.0, $low - $early)}]
                if {$cost < $best} {
                    set best   $cost
                    set chosen $size
                }
            }
            if {$start - $best <= 0.005} {
                set chosen $current
            }
        }
        replace_cell [get_cells $name] $chosen
        if {$chosen ne $current} {
            lappend resized $name
            puts [format "clock tuning: %-32s %-14s to %s" $name $current $chosen]
        }
    }
    return $resized
}

# ============================================================================
# Enable fanout
# ============================================================================
# Gate copies share their enable and test-enable nets. A net over the
# fanout limit gets a tree of buffers by the same clustering. The test
# enable is held by case analysis in every mode, so the timing repair
# would leave it unbuffered.
proc buffer_fanout {net master_name max_count prefix} {
    set master [[ord::get_db] findMaster $master_name]
    set index 0
    while {[llength [load_iterms $net]] > $max_count} {
        set loads [lmap iterm [load_iterms $net] {iterm_point $iterm}]
        foreach group [cluster_points $loads $max_count 1e9 0] {
            drive_group $master ${prefix}_$index ${prefix}_net_$index $net $group SIGNAL
            incr index
        }
    }
    return $index
}

# A net whose pins spread over more than max_length (half perimeter) gets a
# buffer next to its driver that drives every load, so that a weak driver
# sees a short wire. The clock gate copies spread an enable net over their
# registers' region: one sg13g2_nor3_1 so drove five copies over 300 um with
# 2.42 ns of slew at the slow corner.
proc buffer_long_net {net master_name max_length name} {
    global dbu
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_point $iterm] point x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [llength $xs] < 2} {
        return 0
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length <= $max_length} {
        return 0
    }
    set loads [lmap iterm [load_iterms $net] {iterm_point $iterm}]
    set buffer [drive_group [[ord::get_db] findMaster $master_name] $name ${name}_net $net $loads SIGNAL]
    lassign [iterm_point $driver] point x y
    place_at $buffer [legal_location [list $x $y]]
    return 1
}

