# ----------------------------------------------------------------------------
# clock.tcl  Clock tree synthesis and post-tree repair
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
load_stage 3_place
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks them ahead of the registers. Their clock pins are therefore taken
# off before the tree is built and hung on the register tree afterwards.
set source_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend source_nets [$block findNet [get_full_name $port]]
    }
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $source_nets} {
            lappend macro_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
if {[llength $macro_clock_pins] != 4} {
    error "clock.tcl: [llength $macro_clock_pins] SRAM clock pins on a clock port net, expected 4"
}

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at
# eight sinks and the trunk is buffered every 100 um.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each SRAM clock pin joins the nearest leaf net of the ungated tree that
# still has room under the fanout limit, so the macro sees the same number of
# buffer stages as the flip-flops around it.
set max_fanout 8

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                set output [buffer_output $inst]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

set fp [open $reports/cts_macro_clock.rpt w]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best      NULL
    set best_dist 1e18
    foreach net [leaf_nets $root] {
        if {[load_count $net] >= $max_fanout} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$dist < $best_dist} {
                set best      $net
                set best_dist $dist
            }
        }
    }
    if {$best eq "NULL"} {
        error "clock.tcl: no leaf net of [$root getName] with room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts $fp [format "%-24s %-32s %3d loads %8.1f um" [[$iterm getInst] getName] [$best getName] \
        [load_count $best] [expr {$best_dist / double($dbu)}]]
}
close $fp

set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# ============================================================================
# Fanout on the clock nets
# ============================================================================
proc clock_nets {root} {
    set found   {}
    set pending [list $root]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
                set output [buffer_output $inst]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [dict values $found]
}

set fp [open $reports/cts_fanout.rpt w]
set over 0
set worst 0
foreach root $source_nets {
    foreach net [clock_nets $root] {
        set loads [load_count $net]
        set worst [expr {max($worst, $loads)}]
        if {$loads > $max_fanout} {
            puts $fp [format "%-48s %4d loads" [$net getName] $loads]
            incr over
        }
    }
}
puts $fp "largest clock net fanout: $worst"
puts $fp "clock nets over $max_fanout loads: $over"
close $fp

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port delays count from the mean arrival at the registers, which exists
# only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ============================================================================
# Latency balance of the gated branches
# ============================================================================
# The tree builder balances the clock-gated branches against the register
# tree with chains of delay buffers and overshoots by up to 0.4 ns at the
# slow corner. The latest sink's path is therefore shortened by one of
# those delay buffers at a time, as long as no sink below that buffer
# becomes the earliest one, until the core_clk sinks spread by no more
# than the target.
set skew_target 0.45

proc core_clock_sinks {block} {
    set sinks [all_registers -clock core_clk -clock_pins]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                if {[get_name $clock] eq "core_clk"} {
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_path {iterm} {
    set path {}
    set net  [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path $inst
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}} {
                set net [$input getNet]
            }
        }
    }
    return $path
}

proc sinks_below {inst} {
    set found   {}
    set pending [list [buffer_output $inst]]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[is_tree_buffer $load] || [string match sg13g2_*lgcp* [[$load getMaster] getName]]} {
                set output [buffer_output $load]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend found [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

set sinks [core_clock_sinks $block]
set fp [open $reports/cts_balance.rpt w]
for {set step 0} {$step < 60} {incr step} {
    set latest   ""
    set late     -1e9
    set early    1e9
    foreach pin $sinks {
        set time [arrival $pin]
        if {$time > $late} {
            set late   $time
            set latest $pin
        }
        set early [expr {min($early, $time)}]
    }
    puts $fp [format "spread %.3f ns, latest %s" [expr {$late - $early}] [get_full_name $latest]]
    if {$late - $early <= $skew_target} break

    set shortened 0
    foreach inst [clock_path [sta::sta_to_db_pin $latest]] {
        if {![string match *delaybuf_* [$inst getName]]} continue
        set cell  [get_cells [$inst getName]]
        set delay [expr {[arrival [get_pins -of_objects $cell -filter "direction == output"]] \
                       - [arrival [get_pins -of_objects $cell -filter "direction == input"]]}]
        set lowest 1e9
        foreach pin [sinks_below $inst] {
            set lowest [expr {min($lowest, [arrival $pin])}]
        }
        if {$lowest - $delay < $early} continue
        if {[llength $cell] != 1} {
            error "clock.tcl: no single cell [$inst getName]"
        }
        puts $fp [format "  removed %s, %.3f ns" [$inst getName] $delay]
        remove_buffers [list $cell]
        estimate_parasitics -placement
        set shortened 1
        break
    }
    if {!$shortened} break
}
close $fp

# ============================================================================
# SRAM input hold
# ============================================================================
# Data-in and address hold at the SRAM is up to 1.0 ns at the slow corner,
# more than the flip-flops give. Delay cells go right at the macro pin, one
# per round until the pin meets hold with the margin below.
set hold_margin 0.08
set delay_cell  sg13g2_dlygate4sd3_1
set macro_delay_count 0

proc instance_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}
set before_macro_hold [instance_names $block]

for {set round 1} {$round <= 4} {incr round} {
    set inserted 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin   [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= $hold_margin} continue
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name hold_macro_$macro_delay_count -net_name hold_macro_net_$macro_delay_count
            incr macro_delay_count
            incr inserted
        }
    }
    if {!$inserted} break
    detailed_placement
    estimate_parasitics -placement
}
set after_macro_hold [instance_names $block]

# ============================================================================
# Timing repair
# ============================================================================
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in the same pass. Placement parasitics read about 0.5 ns
# better than the routed block's corner-scaled extraction, so setup is
# repaired with that margin here.
set setup_margin 0.45
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
if {[remove_rebuffer_chains $reports/cts_rebuffer_chains.rpt] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -repair_tns 100
}

set before_hold [instance_names $block]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
# Cells that hold repair inserted, and the SRAM delay cells inserted above,
# by area. insert_buffer places a cell in its load's hierarchy and numbers
# its name, so both sets are taken by difference.
set hold_area  0.0
set hold_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set is_macro_delay [expr {[dict exists $after_macro_hold $name] && ![dict exists $before_macro_hold $name]}]
    if {$is_macro_delay || ![dict exists $before_hold $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set fp [open $reports/cts_hold_cells.rpt w]
puts $fp [format "%-28s %10d" "SRAM input delay cells" $macro_delay_count]
puts $fp [format "%-28s %10d" "hold cells" $hold_count]
puts $fp [format "%-28s %10.1f um2" "hold cell area" $hold_area]
puts $fp [format "%-28s %10.1f um2" "standard-cell area" $cell_area]
puts $fp [format "%-28s %10.2f %%" "hold share" [expr {100.0 * $hold_area / $cell_area}]]
close $fp

tee -quiet -file $reports/cts_skew.rpt {report_clock_skew}
set timing $reports/cts_timing.rpt
tee -quiet -file $timing {report_worst_slack -max}
tee -quiet -append -file $timing {report_tns -max}
tee -quiet -append -file $timing {report_worst_slack -min}
tee -quiet -append -file $timing {report_tns -min}
tee -quiet -append -file $timing {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -quiet -append -file $timing {report_checks -path_delay min -scenes fast -group_path_count 5}
tee -quiet -file $reports/cts_area.rpt {report_design_area}
write_timing_summary $reports/cts_summary.rpt

save_stage 4_cts
