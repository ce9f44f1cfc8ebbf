# ----------------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched by placement
# ----------------------------------------------------------------------------
# Sourced by place.tcl after global placement, with the design and the
# constraints of mode func loaded.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 8
set band   [expr {round(40.0 * $dbu)}]

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]

# ============================================================================
# Scan flops by clock domain
# ============================================================================
set pclk_names {}
foreach cell [all_registers -cells -clock pclk] {
    dict set pclk_names [[sta::sta_to_db_inst $cell] getName] 1
}

set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[dict exists $pclk_names [$inst getName]]} {
        lappend pclk_flops $inst
    } else {
        lappend core_flops $inst
    }
}
if {![llength $core_flops] || ![llength $pclk_flops]} {
    error "scan_stitch.tcl: [llength $core_flops] core_clk and [llength $pclk_flops] pclk scan flops"
}

# ============================================================================
# Order along the placement
# ============================================================================
# Serpentine over 40 um bands, west to east and back, so that neighbours in a
# chain are neighbours on the die.
proc serpentine {insts} {
    global band
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set core_flops [serpentine $core_flops]
set pclk_flops [serpentine $pclk_flops]

# ============================================================================
# Chain contents
# ============================================================================
# Chains 0 to 6 hold core_clk flops only. The last chain holds the rest of
# the core_clk flops around the pclk flops, so that every chain starts and
# ends on core_clk, which the scan port delays refer to.
set total  [expr {[llength $core_flops] + [llength $pclk_flops]}]
set start  0
set layout {}
for {set k 0} {$k < $chains} {incr k} {
    set length [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
    if {$k < $chains - 1} {
        lappend layout [list [lrange $core_flops $start [expr {$start + $length - 1}]]]
        incr start $length
    } else {
        set rest  [lrange $core_flops $start end]
        set split [expr {[llength $rest] / 2}]
        lappend layout [list [lrange $rest 0 [expr {$split - 1}]] $pclk_flops [lrange $rest $split end]]
    }
}

# ============================================================================
# Chain ends
# ============================================================================
# A chain must not end on the first stage of a synchronizer: a flop whose D
# comes from a flop of the other clock or from a tie cell (the reset
# synchronizers). Such an end is swapped with an earlier flop of the chain.
proc domain_of {inst} {
    global pclk_names
    expr {[dict exists $pclk_names [$inst getName]] ? "pclk" : "core_clk"}
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[string match sg13g2_tie* [$master getName]]} {
            return 1
        }
        if {[$master findMTerm SCD] ne "NULL" && [domain_of $driver] ne [domain_of $inst]} {
            return 1
        }
    }
    return 0
}

proc safe_end {flops} {
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $flops $i]]} {
            set last [lindex $flops end]
            lset flops end [lindex $flops $i]
            lset flops $i $last
            return $flops
        }
    }
    error "scan_stitch.tcl: no flop of the chain may end it"
}

# ============================================================================
# Stitching
# ============================================================================
set scan_enable [[$block findBTerm scan_en] getNet]

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "scan_stitch.tcl: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc link {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Lockup latch on the launching clock, transparent while that clock is low,
# so that the capturing domain sees the data half a cycle late.
proc lockup_latch {index from} {
    global block latch_master tie_master
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
    set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_$index]
    set high  [odb::dbNet_create $block scan_lockup_high_$index]
    set q     [odb::dbNet_create $block scan_lockup_q_$index]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [net_of $from Q]
    [$latch findITerm GATE_N] connect [net_of $from CLK]
    [$latch findITerm Q] connect $q
    place_near $latch $from
    place_near $tie $from
    return $q
}

set latches 0
set report  [open $reports/scan_chains.rpt w]
for {set k 0} {$k < $chains} {incr k} {
    set segments [lindex $layout $k]
    lset segments end [safe_end [lindex $segments end]]

    set source [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set previous ""
    foreach segment $segments {
        foreach flop $segment {
            if {$previous ne "" && [domain_of $previous] ne [domain_of $flop]} {
                set source [lockup_latch $latches $previous]
                puts $report "chain $k lockup scan_lockup_$latches"
                incr latches
            }
            link [$flop findITerm SCD] $source
            link [$flop findITerm SCE] $scan_enable
            set source [net_of $flop Q]
            set previous $flop
            incr length
        }
    }

    # The port was tied low until the chain existed.
    set port [$block findBTerm "scan_out\[$k\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    $port connect $source
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }

    set first [lindex $segments 0 0]
    puts $report [format "chain %d length %d first %s last %s" $k $length [$first getName] [$previous getName]]
}
close $report
puts "scan_stitch: $chains chains over $total flops, $latches lockup latches"
