# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching and legalization
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 2_5_pdn

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ============================================================================
# BIST register stages
# ============================================================================
# Each stage drives the BIST pins of both macros of its pair, so its cells
# go to a box in the middle of the pair's channel, centred on the BIST
# address pins. The rows along either macro stay free for the read
# registers and the hold cells at the BIST pins. Global placement computes
# no usable free area for a region in this floorplan (it counts the notch
# and halo blockages against the region), so the stage cells are spread
# over their box and held fixed while it runs, and the region binds them
# only from detailed placement on.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo       [expr {round(5.04 * $dbu)}]

set stage_sites 336
set stage_rows  8
set stages      [dict create]

foreach {stage upper_name lower_name} {
    u_ipt_bist_stage u_ipt_ram0/u_macro u_ipt_ram1/u_macro
    u_sts_bist_stage u_sts_ram0/u_macro u_sts_ram1/u_macro
} {
    set upper  [$block findInst $upper_name]
    set top    [$upper getBBox]
    set bottom [[$block findInst $lower_name] getBBox]

    set pins {}
    foreach iterm [$upper getITerms] {
        if {[string match A_BIST_ADDR* [[$iterm getMTerm] getName]]} {
            lappend pins [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
        }
    }
    set center_x [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    set center_y [expr {([$bottom yMax] + [$top yMin]) / 2}]

    set x0 [expr {$center_x - $stage_sites * $site_width / 2}]
    set y0 [expr {$center_y - $stage_rows * $row_height / 2}]
    set x0 [expr {[$core xMin] + $site_width * round(($x0 - [$core xMin]) / double($site_width))}]
    set y0 [expr {[$core yMin] + $row_height * round(($y0 - [$core yMin]) / double($row_height))}]
    set x1 [expr {$x0 + $stage_sites * $site_width}]
    set y1 [expr {$y0 + $stage_rows * $row_height}]
    if {$x0 < [$top xMin] || $x1 > [$top xMax] ||
        $y0 < [$bottom yMax] + $halo || $y1 > [$top yMin] - $halo} {
        error "place.tcl: box of $stage does not fit in the channel between $upper_name and $lower_name"
    }

    set names {}
    set width 0
    foreach inst [$block getInsts] {
        if {[string match $stage/* [$inst getName]]} {
            lappend names [$inst getName]
            incr width [[$inst getMaster] getWidth]
        }
    }
    if {[llength $names] == 0} {
        error "place.tcl: no cells of $stage"
    }
    set names [lsort $names]
    dict set stages $stage [list $x0 $y0 $x1 $y1 $names]

    # Even spread, row by row in name order
    set lines  [lrepeat $stage_rows {}]
    set filled 0
    foreach name $names {
        set inst [$block findInst $name]
        set row  [expr {min($stage_rows - 1, $filled * $stage_rows / $width)}]
        lset lines $row [concat [lindex $lines $row] [list $inst]]
        incr filled [[$inst getMaster] getWidth]
    }
    for {set row 0} {$row < $stage_rows} {incr row} {
        set line [lindex $lines $row]
        set used 0
        foreach inst $line {
            incr used [[$inst getMaster] getWidth]
        }
        set gap    [expr {$site_width * (($x1 - $x0 - $used) / $site_width / ([llength $line] + 1))}]
        set y      [expr {$y0 + $row * $row_height}]
        set orient [expr {($y - [$core yMin]) / $row_height % 2 ? "MX" : "R0"}]
        set x      [expr {$x0 + $gap}]
        foreach inst $line {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
        }
    }
    puts [format "%-18s %4d cells over %.2f %.2f %.2f %.2f" $stage [llength $names] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ============================================================================
# Global placement
# ============================================================================
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
save_stage 3_1_gpl

# ============================================================================
# BIST stage regions
# ============================================================================
dict for {stage item} $stages {
    lassign $item x0 y0 x1 y1 names
    set name   [string range $stage 2 end]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group  [odb::dbGroup_create $region $name]
    foreach cell $names {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus PLACED
        $group addInst $inst
    }
}

# ============================================================================
# SRAM read registers
# ============================================================================
# Each read register goes to the channel row next to its A_DOUT pin. Global
# placement may leave it with its other loads on the far side of the macro:
# in trial t13 one lay 134 um from its pin, and the wire put 77 fF on a pin
# that allows 64 fF. Detailed placement legalizes them later.
set read_registers 0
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
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $row_y
            $register setPlacementStatus PLACED
            incr read_registers
        }
    }
}
if {$read_registers != 128} {
    error "place.tcl: $read_registers SRAM read registers found next to A_DOUT pins, expected 128"
}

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
