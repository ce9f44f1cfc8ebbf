# ----------------------------------------------------------------------------
# eco.tcl  Incremental timing repair on the routed block
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
load_stage 5_route
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Procedures
# ============================================================================
proc routed_violations {report} {
    tee -variable log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]
    set count ""
    foreach line [split $log \n] {
        regexp {Number of violations = (\d+)} $line -> count
    }
    if {$count eq ""} {
        error "eco.tcl: no violation count from the detailed router"
    }
    return $count
}

proc antenna_net_count {report} {
    tee -variable log [list check_antennas -report_file $report]
    if {![regexp {Found (\d+) net violations} $log -> count]} {
        error "eco.tcl: no net count from check_antennas"
    }
    return $count
}

proc placement_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# Each signal net by its sorted pin list.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The tightest value of an attribute in a Liberty file.
proc liberty_minimum {file attribute} {
    set fp [open $file]
    set text [read $fp]
    close $fp
    set values {}
    foreach {match value} [regexp -all -inline "$attribute\\s*:\\s*\"?(\[0-9.\]+)" $text] {
        lappend values $value
    }
    if {[llength $values] == 0} {
        error "eco.tcl: no $attribute in $file"
    }
    return [tcl::mathfunc::min {*}$values]
}

# A buffer beside each SRAM input whose slew, or SRAM output whose load,
# exceeds the given limit (ns, F). An input's buffer drives that pin alone,
# an output's drives the whole net.
proc buffer_sram_pins {block round slew_limit cap_limit} {
    set dbu   [$block getDbUnitsPerMicron]
    set scene [sta::find_scene slow]
    if {$scene eq "NULL" || $scene eq ""} {
        error "eco.tcl: no slow scene"
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set sta_net [get_nets -of_objects $pin]
            if {[$iterm isInputSignal]} {
                if {[get_property $pin slew_max] <= $slew_limit} continue
                set loads [list -load_pins $pin]
            } elseif {[$iterm isOutputSignal]} {
                if {[sta::Net_capacitance $sta_net $scene max] <= $cap_limit} continue
                set loads {}
            } else {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
                set y [expr {[$box yMin] - 8 * $dbu}]
            } else {
                set y [expr {[$box yMax] + 8 * $dbu}]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net {*}$loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name sram_pin_buffer_${round}_$count -net_name sram_pin_net_${round}_$count
            puts "eco.tcl: buffer sram_pin_buffer_${round}_$count at [$inst getName]/[[$iterm getMTerm] getName]"
            incr count
        }
    }
    return $count
}

# Nets with a slew or capacitance violation on the extraction. Each gets a
# buf_8 beside its driver that drives all its loads.
proc violating_nets {} {
    tee -quiet -variable log {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    set names {}
    foreach line [split $log \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
        # Bus pins of the macros match as printed, bracketed instance names
        # of the flat netlist only when escaped.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
            puts "eco.tcl: no pin $name from the violation report, left to repair_design"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] in $names} continue
        lappend names [get_full_name $net]
        lappend nets $net
    }
    return $nets
}

# Output capacitance limits of the cells, by cell/pin, in pF.
proc output_cap_limits {file} {
    set fp [open $file]
    set text [read $fp]
    close $fp
    if {![regexp {default_max_capacitance\s*:\s*([0-9.]+)} $text -> default]} {
        error "eco.tcl: no default_max_capacitance in $file"
    }
    set limits [dict create]
    set cell ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
    }
    if {[dict size $limits] == 0} {
        error "eco.tcl: no pin max_capacitance in $file"
    }
    return [list $limits $default]
}

# Nets whose load at the slow corner exceeds the given fraction of their
# driver's limit. Tie cells drive no timed arc and are left out.
proc loaded_nets {block limits default fraction} {
    set scene [sta::find_scene slow]
    set nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set key [$master getName]/[[$iterm getMTerm] getName]
            set limit [expr {1e-12 * ([dict exists $limits $key] ? [dict get $limits $key] : $default)}]
            set sta_net [get_nets [$net getName]]
            if {[sta::Net_capacitance $sta_net $scene max] > $fraction * $limit} {
                lappend nets $sta_net
            }
        }
    }
    return $nets
}

proc buffer_violating_nets {nets round} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach net $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name violation_buffer_${round}_$count -net_name violation_net_${round}_$count
        puts "eco.tcl: buffer violation_buffer_${round}_$count on [get_full_name $net]"
        incr count
    }
    return $count
}

# Leaf clock buffers whose slowest sink slew at the slow corner exceeds the
# limit (ns). With resize, each moves up one size.
proc slow_leaves {block limit resize} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkleaf_* [$inst getName]]} continue
        set worst 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} continue
        incr count
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$resize && $index >= 0 && $index < [llength $sizes] - 1} {
            replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
            puts "eco.tcl: [$inst getName] to [lindex $sizes [expr {$index + 1}]], sink slew [format %.3f $worst] ns"
        }
    }
    return $count
}

# ============================================================================
# Margins
# ============================================================================
# Fast-corner hold fell by 0.050 ns from the global-route estimate to the
# routed extraction in signoff-3, and landed at +0.002 ns. The stage now
# stops only with hold at or above the target below, and repairs with 0.02
# ns more than the target, which the rerouted repair nets keep. Each round's
# reroute can move a clock gate's enable path by up to 1 ns from the repair's
# estimate (trial t21: -0.286, -1.129, -0.451, -0.155 ns over four rounds),
# so the stage allows six rounds.
set hold_target  [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.03}]
set hold_margin  [expr {$hold_target + 0.02}]
set setup_margin 0.02
set max_rounds   [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 6}]

# The SRAMs allow far less input slew and output load than the cells, and
# repair_design left two A_DOUT pins over 64 fF and four BIST inputs over
# 0.595 ns on the routed block of run signoff-13. Pins above 90% of the slow
# view's limits get a buffer of their own in each round.
set sram_lib        $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
set sram_slew_limit [expr {0.9 * [liberty_minimum $sram_lib max_transition]}]
set sram_cap_limit  [expr {0.9e-12 * [liberty_minimum $sram_lib max_capacitance]}]

# On signoff-25's ECO database sta::max_capacitance_violation_count and the
# violator report found nothing, while max_capacitance_check_slack read
# -0.7 fF, and sign-off failed u_ipt_in/place9059/X at 300.7 fF against 300.
# Each round therefore also compares every cell output's load on the
# extraction with its Liberty limit, and buffers those above 97% of it.
lassign [output_cap_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] cap_limits cap_default
set cap_fraction 0.97

# Sign-off allows 150 ps of clock slew at the typical corner. A buf_1 leaf of
# run signoff-18 reached 179.5 ps there once routed, though the tree stage
# sized it within 0.18 ns at slow on estimates; on the extraction its sinks
# had 0.296 ns at slow. A leaf whose sinks exceed 0.22 ns at slow, about
# 135 ps at typical, grows one size.
set leaf_slew_limit 0.22

# The tree stage balances on global-route estimates, which put the routed
# arrivals of run signoff-19 within a range of 0.26 ns of their own. Each
# round therefore tunes the core_clk tree on the extraction until its sinks
# spread over at most 0.5 ns at the slow corner, against a window of 0.44 ns
# that leaves room for the reroute. The tuning stops once a round resizes
# no cell. In trial t24 four buffers took the routed skew from 0.509 to
# 0.415 ns in one round, and hold at fast stayed at +0.055 ns.
set skew_goal    0.50
set skew_window  0.44
set tune_slew    0.20
set tune_active  1
set tree_sizes   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_sizes   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::tree_parasitics extracted

proc instances_like {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# ============================================================================
# Rounds
# ============================================================================
# A round extracts the stage database in a session of its own, repairs,
# legalizes only the new and resized cells and reroutes only the nets whose
# pins changed. The copies get the current time, so that make sees the stage
# as new.
file copy -force $build/5_route.odb $build/5_eco.odb
file copy -force $build/5_route.def $build/5_eco.def
file mtime $build/5_eco.odb [clock seconds]
file mtime $build/5_eco.def [clock seconds]

set result [open $reports/eco_result.rpt w]
puts $result [format "%-26s %s" "threads" [thread_count]]
puts $result [format "%-26s %.3f ns" "hold target" $hold_target]
puts $result [format "%-26s %.3f ns" "hold repair margin" $hold_margin]

for {set round 1} {$round <= $max_rounds + 1} {incr round} {
    set ::env(EXTRACT_STAGE) 5_eco
    exec openroad -no_init -no_splash -threads [thread_count] -exit \
        -log $build/logs/eco_extract_$round.log flow/extract.tcl > /dev/null 2>@ stderr
    read_corner_spefs $build/5_eco
    write_timing_summary $reports/eco_round_$round.rpt
    tee -quiet -file $reports/eco_round_${round}_endpoints.rpt \
        {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}

    set setup_wns  [expr {1e9 * [sta::worst_slack_scene slow max]}]
    set hold_wns   [expr {1e9 * min([sta::worst_slack_scene fast min], [sta::worst_slack_scene slow min])}]
    set slew_count [sta::max_slew_violation_count]
    set cap_count  [sta::max_capacitance_violation_count]
    set leaf_count [slow_leaves $block $leaf_slew_limit 0]
    set violating  [violating_nets]
    set loaded     [loaded_nets $block $cap_limits $cap_default $cap_fraction]
    set names      [lmap net $violating {get_full_name $net}]
    foreach net $loaded {
        if {[get_full_name $net] ni $names} {
            lappend violating $net
        }
    }
    lassign [clock_spread core_clk] clock_mean clock_low clock_high clock_skew
    puts $result [format "round %d: setup wns %.3f ns, hold wns %.3f ns, slew %d, cap %d, loads over %.0f%% %d, slow leaves %d, core_clk skew %.3f ns (%.3f to %.3f, mean %.3f)" \
        $round $setup_wns $hold_wns $slew_count $cap_count [expr {100 * $cap_fraction}] [llength $loaded] \
        $leaf_count $clock_skew $clock_low $clock_high $clock_mean]
    flush $result
    set skew_met [expr {!$tune_active || $clock_skew <= $skew_goal}]
    if {$setup_wns >= 0.0 && $hold_wns >= $hold_target && $slew_count == 0 && $cap_count == 0
        && [llength $loaded] == 0 && $leaf_count == 0 && $skew_met} break
    if {$round > $max_rounds} break

    # Repair
    # Rebuffer chains stay: removing buffers merges routed nets, which the
    # incremental global router cannot do on a routed block (GRT-0703).
    set cells_before [placement_snapshot $block]
    set pins_before  [net_pins $block]
    global_route -start_incremental

    # Clock tuning
    # Levels go from the root down, so that a branch that is early or late
    # as a whole moves at its top buffer. Hold repair below sees the new
    # arrivals at the fast corner.
    if {$tune_active && $clock_skew > $skew_goal} {
        set window [arrival_window core_clk $skew_window]
        set tuned 0
        set top_level 0
        while {[llength [instances_like clktree_[expr {$top_level + 1}]_*_core_clk]]} {
            incr top_level
        }
        for {set level $top_level} {$level >= 0} {incr level -1} {
            incr tuned [llength [tune_arrivals [instances_like clktree_${level}_*_core_clk] \
                $tree_sizes $window $tune_slew]]
        }
        incr tuned [llength [tune_arrivals [instances_like clkbranch_*_core_clk] \
            {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} $window $tune_slew]]
        incr tuned [llength [tune_arrivals [instances_like clkleaf_*_core_clk] \
            $leaf_sizes $window $tune_slew]]
        lassign [clock_spread core_clk] tuned_mean tuned_low tuned_high tuned_skew
        puts $result [format "round %d: clock tuning in %.3f to %.3f ns resized %d buffers, skew %.3f ns predicted, hold wns %.3f ns at fast" \
            $round {*}$window $tuned $tuned_skew [expr {1e9 * [sta::worst_slack_scene fast min]}]]
        flush $result
        if {$tuned == 0} {
            set tune_active 0
        }
    }

    # Repair
    # The resizer can stop on a net whose incremental global route reaches
    # only some of its pins (RSZ-0074, round 5 of run signoff-20). The round
    # then keeps the edits made so far, legalizes and reroutes them as usual,
    # and the next round extracts and repairs again. Setup repair removes no
    # buffer: that merges routed nets, and its slew estimate crashed the
    # resizer (signal 11 in UnbufferMove, round 2 of signoff-25's ECO on
    # e5817f2).
    set sram_buffers 0
    set net_buffers  0
    if {[catch {
        set net_buffers [buffer_violating_nets $violating $round]
        repair_design -slew_margin 10 -cap_margin 10
        set sram_buffers [buffer_sram_pins $block $round $sram_slew_limit $sram_cap_limit]
        slow_leaves $block $leaf_slew_limit 1
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
        repair_timing -hold -hold_margin $hold_margin
    } message]} {
        puts $result "round $round: repair stopped: [lindex [split $message \n] 0]"
        flush $result
    }

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose

    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        lappend changed_cells $inst
    }
    if {[llength $changed_cells] == 0} {
        puts $result "round $round: repair changed no cell"
        break
    }

    # Reroute
    # A net is rerouted when its pin list changed or one of its cells was
    # added, resized or moved. Every other wire stays as routed.
    set touched {}
    set pins_after [net_pins $block]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
    set drc_count [routed_violations $reports/eco_drc.rpt]

    # Antennas
    set antenna_rounds 0
    set antenna_nets [antenna_net_count $reports/eco_antenna_${round}_0.rpt]
    while {$antenna_nets > 0 && $antenna_rounds < 3} {
        incr antenna_rounds
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
        check_placement -verbose
        global_connect
        set drc_count [routed_violations $reports/eco_drc.rpt]
        set antenna_nets [antenna_net_count $reports/eco_antenna_${round}_$antenna_rounds.rpt]
    }
    puts $result [format "round %d: %d SRAM pin buffers, %d violation buffers, %d changed or new cells, %d nets rerouted, %d router violations, %d antenna nets" \
        $round $sram_buffers $net_buffers [llength $changed_cells] $rerouted $drc_count $antenna_nets]
    flush $result
    save_stage 5_eco
    write_def $build/5_eco.def
}
close $result

write_timing_summary $reports/eco_summary.rpt
tee -quiet -file $reports/eco_area.rpt {report_design_area}
