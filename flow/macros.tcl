# ----------------------------------------------------------------------------
# macros.tcl  SRAM pairs at the ends of the two arms
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 2_2_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set inner_x [expr {($core_x0 + $core_x1) / 2}]
set inner_y [expr {($core_y0 + $core_y1) / 2}]

set site_width 0.48
set row_height 3.78

proc snap {value origin step} {
    expr {$origin + $step * round(($value - $origin) / $step)}
}

# ============================================================================
# Macros by query
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
foreach name {u_ipt_ram0/u_macro u_ipt_ram1/u_macro u_sts_ram0/u_macro u_sts_ram1/u_macro} {
    if {![dict exists $macros $name]} {
        error "macros.tcl: no macro $name"
    }
}
if {[dict size $macros] != 4} {
    error "macros.tcl: [dict size $macros] macros, expected 4"
}

set sample       [[dict get $macros u_ipt_ram0/u_macro] getMaster]
set macro_width  [expr {[$sample getWidth] / double($dbu)}]
set macro_height [expr {[$sample getHeight] / double($dbu)}]

# ============================================================================
# Pair placement
# ============================================================================
# Each pair faces across one channel: the upper macro in R0 has its pins on
# its south edge, the lower one in MX on its north edge. The channel opens
# west, toward the input registers and the rest of the arm. The plan allows
# 60 to 80 um; the channel takes the most that whole rows give (77.78 um).
# At 70 um, global routing overflowed by 57 at the STS channel's mouth on
# Metal3 and Metal5, the layers that carry the channel's nets out west.
set channel 77.78
set edge_gap 10.0

# Ipatov pair: north end of the north-west arm, beside the notch
set ipt_x     [snap [expr {$inner_x - 20.0 - $macro_width}] $core_x0 $site_width]
set ipt_upper [snap [expr {$core_y1 - $edge_gap - $macro_height}] $core_y0 $row_height]
set ipt_lower [snap [expr {$ipt_upper - $channel - $macro_height}] $core_y0 $row_height]

# STS pair: east end of the south-east arm, below a band for the STS input
# registers along the notch edge
set sts_x     [snap [expr {$core_x1 - $edge_gap - $macro_width}] $core_x0 $site_width]
set sts_upper [snap [expr {$inner_y - 60.0 - $macro_height}] $core_y0 $row_height]
set sts_lower [snap [expr {$sts_upper - $channel - $macro_height}] $core_y0 $row_height]

set placement [list \
    u_ipt_ram0/u_macro $ipt_x $ipt_upper R0 \
    u_ipt_ram1/u_macro $ipt_x $ipt_lower MX \
    u_sts_ram0/u_macro $sts_x $sts_upper R0 \
    u_sts_ram1/u_macro $sts_x $sts_lower MX]

foreach {name x y orient} $placement {
    set inst [dict get $macros $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Halos
# ============================================================================
# A hard keep-out around each macro keeps cells off its pins and edges.
set halo 5.04
foreach name [dict keys $macros] {
    set box [[dict get $macros $name] getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

set fp [open $reports/macros.rpt w]
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    puts $fp [format "%-22s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $fp

save_stage 2_3_macros
