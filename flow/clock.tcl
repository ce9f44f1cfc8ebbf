# ----------------------------------------------------------------------------
# clock.tcl  Clock tree synthesis and post-tree repair
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
source flow/clock_tree.tcl
load_stage 3_place
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_boxes [core_row_boxes]

# ============================================================================
# Clock tree
# ============================================================================
# Below the root tree every register sees a clock gate copy or a branch
# buffer, then a leaf buffer. Leaf clusters hold up to eight sinks (the
# kit's fanout limit) and grow with the register spacing up to 200 um. A
# gate copy or branch buffer drives two leaves within 100 um, which keeps
# the weak gate's delay within a narrow range. The root tree is four-way,
# and its top is driven from a root buffer at the clock pin. Trunk
# repeaters stand every 600 um, the length at which a buf_16 stage reaches
# 0.15 ns of slew at the slow corner.
set tree_settings [dict create \
    leaf_cell      sg13g2_buf_2 \
    leaf_count     8 \
    leaf_diameter  200 \
    branch_cell    sg13g2_buf_2 \
    group_count    2 \
    group_diameter 100 \
    tree_cell      sg13g2_buf_8 \
    tree_count     4 \
    root_cell      sg13g2_buf_16 \
    trunk_segment  600 \
    upper_levels   own]

set source_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend source_nets [$block findNet [get_full_name $port]]
    }
}
file delete $reports/cts_levels.rpt
foreach net $source_nets {
    build_lower_levels $net $tree_settings $reports/cts_levels.rpt
    build_upper_levels $net $tree_settings $reports/cts_levels.rpt
}
set enable_nets {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    foreach pin {GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
            lappend enable_nets $net
        }
    }
}
set enable_buffers 0
set net_index 0
foreach net $enable_nets {
    incr enable_buffers [buffer_fanout $net sg13g2_buf_4 8 gate_enable_${net_index}_buffer]
    incr net_index
}
# An enable net spread over more than 100 um gets a buffer at its driver.
set driver_buffers 0
set net_index 0
foreach net $enable_nets {
    incr driver_buffers [buffer_long_net $net sg13g2_buf_4 100 gate_enable_${net_index}_driver]
    incr net_index
}
set fp [open $reports/cts_levels.rpt a]
puts $fp "enable nets of clock gates: [llength $enable_nets], buffers added: $enable_buffers, at the driver: $driver_buffers"
close $fp
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Arrival balance
# ============================================================================
# The levels are sized from the top of the root tree down to the leaves,
# each against the arrivals that the levels above it give (balance_arrivals
# in clock_tree.tcl). Branch buffers stand beside the clock gate copies,
# which are of one size and count towards their level's spread. The
# leaves are balanced twice: their sizes change the load, and so the delay,
# of the gate copies above them, which the second pass reads. The slew
# limit at the slow corner is 0.18 ns. At 0.2 ns on placement estimates,
# four sinks of run signoff-13 reached 153 ps at typical once routed,
# against sign-off's 150 ps.
#
# The balance reads parasitics from a global route with the route stage's
# layers and adjustments. Placement estimates give every clock net the
# platform's mean clock wire, twice the resistance of the Metal4 and Metal5
# that the long upper nets take once routed. On the routed block of run
# signoff-19 they put the west arm's branches 0.15 to 0.29 ns late, so the
# balance slowed every other branch with small buffers, and the spread grew
# from 0.363 ns at this stage to 0.610 ns. Global-route estimates of the
# same block fall within a range of 0.26 ns of the extraction, against 0.42.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion
set tree_parasitics global_route
proc instances_like {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

set slew_limit  0.18
set tree_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set fp [open $reports/cts_levels.rpt a]
foreach net $source_nets {
    set root [$net getName]
    set gates {}
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
            if {[get_name $clock] eq $root} {
                lappend gates [$inst getName]
            }
        }
    }
    set top_level 0
    while {[llength [instances_like clktree_[expr {$top_level + 1}]_*_$root]]} {
        incr top_level
    }
    for {set level $top_level} {$level >= 0} {incr level -1} {
        puts $fp "$root tree $level   [balance_arrivals [instances_like clktree_${level}_*_$root] \
            $tree_sizes {} $slew_limit]"
    }
    puts $fp "$root branch   [balance_arrivals [instances_like clkbranch_*_$root] \
        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} $gates $slew_limit]"
    foreach pass {1 2} {
        puts $fp "$root leaf $pass   [balance_arrivals [instances_like clkleaf_*_$root] \
            $leaf_sizes {} $slew_limit]"
    }
}
puts $fp [format "core_clk sinks on global routes: mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" \
    {*}[clock_spread core_clk]]
close $fp
set tree_parasitics placement
detailed_placement

set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match clkleaf_net_* [$net getName]]} {
            incr macro_pins
        }
    }
}
if {$macro_pins != 8} {
    error "clock.tcl: $macro_pins SRAM clock pins on leaf nets, expected 8 (A_CLK and A_BIST_CLK of four macros)"
}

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

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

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
# Enable nets of the gate copies
# ============================================================================
# Each gate copy adds a load to its enable and test-enable nets, which can
# then exceed the fanout limit. They are buffered here, ahead of routing.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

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
