# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching and legalization
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 2_5_pdn

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set halo       [expr {round(5.04 * $dbu)}]

# ============================================================================
# Global placement
# ============================================================================
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
save_stage 3_1_gpl

# ============================================================================
# Channel registers
# ============================================================================
# Every register of a BIST stage, and every SRAM read register, that global
# placement left outside its pair's channel moves into the channel; the
# others stay where they are. A read register goes next to its A_DOUT pin:
# in trial t13 one lay 134 um away on the far side of its macro and put
# 77 fF on a pin that allows 64 fF. A stage register goes to the channel's
# middle row at the nearest point along it. Moving every stage register
# into that row, as in run signoff-12, stacked 38 registers there, and global
# routing overflowed by 57 at the STS channel's mouth; a fenced whole stage
# with every read register at its pin overflowed by 4,027 (run s12-try).
# Detailed placement legalizes the moved cells later.
proc channel_of {block upper_name lower_name} {
    set top    [[$block findInst $upper_name] getBBox]
    set bottom [[$block findInst $lower_name] getBBox]
    return [list [$top xMin] [$bottom yMax] [$top xMax] [$top yMin]]
}

# Legalization shifts cells by a few microns, so the stage registers keep
# 20 um from either end of the channel.
set margin      [expr {round(20.0 * $dbu)}]
set moved_stage 0
set stage_registers 0
foreach {stage upper_name lower_name} {
    u_ipt_bist_stage u_ipt_ram0/u_macro u_ipt_ram1/u_macro
    u_sts_bist_stage u_sts_ram0/u_macro u_sts_ram1/u_macro
} {
    lassign [channel_of $block $upper_name $lower_name] x0 y0 x1 y1
    set middle_y [expr {$y0 + (($y1 - $y0) / 2 / $row_height) * $row_height}]
    foreach inst [$block getInsts] {
        if {![string match $stage/* [$inst getName]] || ![string match *dfrbp* [[$inst getMaster] getName]]} continue
        incr stage_registers
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        if {$x >= $x0 + $margin && $x + $width <= $x1 - $margin && $y >= $y0 && $y + $row_height <= $y1} continue
        set x [expr {min(max($x, $x0 + $margin), $x1 - $margin - $width)}]
        $inst setLocation $x $middle_y
        $inst setPlacementStatus PLACED
        incr moved_stage
    }
}
if {$stage_registers < 30} {
    error "place.tcl: only $stage_registers BIST stage registers found"
}

set read_registers 0
set moved_read     0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set row_y [expr {[$box yMin] - $halo - $row_height}]
    } else {
        set row_y [expr {[$box yMax] + $halo}]
    }
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $inst || ![string match *dfrbp* [[$register getMaster] getName]]} continue
            incr read_registers
            lassign [$register getLocation] x y
            set in_channel [expr {[$inst getOrient] eq "R0" ? $y < [$box yMin] : $y >= [$box yMax]}]
            if {$in_channel && $x >= [$box xMin] && $x <= [$box xMax]} continue
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $row_y
            $register setPlacementStatus PLACED
            incr moved_read
        }
    }
}
if {$read_registers != 128} {
    error "place.tcl: $read_registers SRAM read registers found next to A_DOUT pins, expected 128"
}
puts "place.tcl: $moved_stage of $stage_registers BIST stage registers and $moved_read of $read_registers read registers moved into their channels"

# ============================================================================
# Spare cells
# ============================================================================
source flow/spares.tcl

# ============================================================================
# Scan chains
# ============================================================================
source flow/scan_stitch.tcl
save_stage 3_2_scan

# The lockup latches exist only now, and their bounds are in the SDC.
read_sdc $::env(SDC_FILE)

# ============================================================================
# Tie cells and scan enable
# ============================================================================
# Synthesis leaves one tie cell for every constant in a module, and one of
# them drives some 1,500 reset pins across the die. The scan enable port
# drives every scan flip-flop. Repair skips both while the SDC holds scan_en
# and test_mode constant, and tie nets carry no timing, so the tie cells are
# split to the kit's fanout limit of 8 and the enables are buffered with
# their case analysis lifted.
repair_tie_fanout sg13g2_tiehi/L_HI -separation 2.0 -max_fanout 8
repair_tie_fanout sg13g2_tielo/L_LO -separation 2.0 -max_fanout 8
unset_case_analysis [get_ports {scan_en test_mode}]

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets one buffer at the block edge, so its load
# and drive do not depend on the logic behind it. Clock ports are left to
# the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ============================================================================
# Electrical repair
# ============================================================================
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_constraints
estimate_parasitics -placement

# Setup repair at the slow corner. Without it the fanout trees that
# repair_design builds from small buffers double the depth of the datapath.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
if {[remove_rebuffer_chains $reports/place_rebuffer_chains.rpt] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -skip_buffering -repair_tns 100 -max_passes 10
}
detailed_placement

# Stage registers pushed out of the channel
# In run signoff-25 legalization shifted a stage register 25 um east from
# the pile at the channel's east margin, 4.8 um past the macros' edge, and
# the rows near that margin were full. Such a register moves to the free
# site nearest to it inside the channel, clear of the macro halos.
proc channel_free_site {block box width target_x target_y} {
    lassign $box x0 y0 x1 y1
    set taken {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
        lappend taken [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    set best {}
    set best_cost {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {$y < $y0 || [$row_box yMax] > $y1} continue
        set site_width [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set spans {}
        foreach cell $taken {
            lassign $cell cx0 cy0 cx1 cy1
            if {$cy1 > $y && $cy0 < [$row_box yMax]} {
                lappend spans [list $cx0 $cx1]
            }
        }
        set x [expr {$origin + (max($x0, $origin) - $origin + $site_width - 1) / $site_width * $site_width}]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 - $x >= $width} {
                set candidate [expr {min(max($target_x, $x), $sx0 - $width)}]
                set candidate [expr {$origin + ($candidate - $origin) / $site_width * $site_width}]
                set cost [expr {abs($candidate - $target_x) + abs($y - $target_y)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $candidate $y [$row getOrient]]
                    set best_cost $cost
                }
            }
            set x [expr {max($x, $origin + ($sx1 - $origin + $site_width - 1) / $site_width * $site_width)}]
        }
        if {$x1 - $x >= $width} {
            set candidate [expr {min(max($target_x, $x), $x1 - $width)}]
            set candidate [expr {$origin + ($candidate - $origin) / $site_width * $site_width}]
            set cost [expr {abs($candidate - $target_x) + abs($y - $target_y)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $candidate $y [$row getOrient]]
                set best_cost $cost
            }
        }
    }
    return $best
}

set pushed 0
foreach {stage upper_name lower_name} {
    u_ipt_bist_stage u_ipt_ram0/u_macro u_ipt_ram1/u_macro
    u_sts_bist_stage u_sts_ram0/u_macro u_sts_ram1/u_macro
} {
    set top    [[$block findInst $upper_name] getBBox]
    set bottom [[$block findInst $lower_name] getBBox]
    set x0 [expr {max([$top xMin], [$bottom xMin])}]
    set x1 [expr {min([$top xMax], [$bottom xMax])}]
    set y0 [$bottom yMax]
    set y1 [$top yMin]
    foreach inst [$block getInsts] {
        if {![string match $stage/* [$inst getName]] || ![string match *dfrbp* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} continue
        set site [channel_free_site $block [list [expr {$x0 + $margin}] [expr {$y0 + $halo}] \
            [expr {$x1 - $margin}] [expr {$y1 - $halo}]] [[$inst getMaster] getWidth] [$box xMin] [$box yMin]]
        if {$site eq ""} {
            error "place.tcl: no free site in the channel for [$inst getName]"
        }
        lassign $site x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr pushed
    }
}
puts "place.tcl: $pushed BIST stage registers returned to their channels after legalization"
optimize_mirroring

# Buffers, lockup latches and their tie cells join the supplies.
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
# Setup binds at the slow corner and hold at the fast one.
set timing $reports/place_timing.rpt
tee -quiet -file $timing {report_worst_slack -max}
tee -quiet -append -file $timing {report_tns -max}
tee -quiet -append -file $timing {report_worst_slack -min}
tee -quiet -append -file $timing {report_tns -min}
tee -quiet -append -file $timing {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -quiet -append -file $timing {report_checks -path_delay min -scenes fast -group_path_count 5}
tee -quiet -file $reports/place_area.rpt {report_design_area}
tee -quiet -file $reports/place_check_setup.rpt {check_setup -verbose}

save_stage 3_place
write_def $build/3_place.def
