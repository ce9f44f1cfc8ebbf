# ----------------------------------------------------------------------------
# pdn.tcl  Power grid on Metal1, Metal5 and TopMetal1
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 2_4_pins
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Rows under the macros
# ============================================================================
# The macros block Metal1 over their whole area, so rows, and with them the
# rails, stop at each halo. What is left between a macro and the core edge is
# narrower than a TopMetal1 pitch and would keep floating rails, so it goes.
cut_rows -halo_width_x 5.04 -halo_width_y 5.04 -row_min_width 30.24

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps run the full height and are the block's supply pins. The
# Metal1 rails reach them through stacked vias, and horizontal Metal5 straps
# tie the TopMetal1 straps together across the core. A Metal5 strap runs
# parallel to the rails, so each one sits in the middle of a row: pdngen
# drops every stack that meets a strap's spacing halo, whatever its net, and
# a strap over a rail would leave that rail floating (PDN-0179).
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 60.48 -offset 1.29 -spacing 2.58
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 60.48 -offset 15.0 -spacing 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# Macro grids
# ============================================================================
# The macro's VDD! pins cover only the band at its pin edge and VDDARRAY!
# the rest, so an evenly pitched strap can miss one of them. Each macro's
# Metal5 straps are therefore placed over the supply pin shapes found on
# that instance: VDD straps over VDD! and VDDARRAY!, VSS straps between.
set strap_width 2.0
set strap_pitch 12.0

proc pin_band {inst pin_name} {
    global dbu
    set master [$inst getMaster]
    set mterm  [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "pdn.tcl: [$inst getName] has no pin $pin_name"
    }
    set low  1e9
    set high -1e9
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    if {$low > $high} {
        error "pdn.tcl: $pin_name of [$inst getName] has no Metal4 shape"
    }
    set origin [[$inst getBBox] yMin]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0      { set band [list [expr {$origin + $low}] [expr {$origin + $high}]] }
        MX      { set band [list [expr {$origin + $height - $high}] [expr {$origin + $height - $low}]] }
        default { error "pdn.tcl: [$inst getName] in [$inst getOrient], expected R0 or MX" }
    }
    return [list [expr {[lindex $band 0] / double($dbu)}] [expr {[lindex $band 1] / double($dbu)}]]
}

set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set grid  macro_$index
    set box   [$inst getBBox]
    set base  [expr {[$box yMin] / double($dbu)}]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
        -halo {5.0 5.0 5.0 5.0} -grid_over_boundary

    # Pairs of VDD and VSS straps on a 12 um step inside each power band,
    # kept one strap width clear of the band's ends. VSS! runs the full
    # height, so every VSS strap lands on it.
    foreach pin_name {VDD! VDDARRAY!} {
        lassign [pin_band $inst $pin_name] low high
        set first [expr {$low + $strap_width}]
        set count [expr {int(($high - $first - 2 * $strap_width - 4.0) / $strap_pitch) + 1}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -spacing 4.0 \
            -pitch $strap_pitch -offset [expr {$first - $base}] -number_of_straps $count -starts_with POWER
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    incr index
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
