# ----------------------------------------------------------------------------
# pins.tcl  Block pins by edge and interface
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 2_3_macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die     [$block getDieArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set inner_x [expr {($core_x0 + $core_x1) / 2}]
set inner_y [expr {($core_y0 + $core_y1) / 2}]

# The die's notch corner stands one core margin outside the core's.
set notch_x [expr {$inner_x + $core_x0}]
set notch_y [expr {$inner_y + $core_y0}]

# ============================================================================
# Pin spreading
# ============================================================================
# Ports are spread evenly along one edge segment, on the routing tracks of
# the pin layer: Metal2 (vertical) on horizontal edges, Metal3 (horizontal)
# on vertical edges. Each pin is 1 um long and reaches inward from its edge,
# which the notch edges need because they lie inside the bounding box.
set pin_length 1.0

proc port_names {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc spread_pins {patterns edge from to} {
    global pin_length die_x1 die_y1 notch_x notch_y
    set names [port_names $patterns]
    set step  [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set x [expr {0.48 * round($position / 0.48)}]
        set y [expr {0.42 * round($position / 0.42)}]
        switch $edge {
            south       { set location [list $x [expr {$pin_length / 2}]] }
            notch_south { set location [list $x [expr {$notch_y - $pin_length / 2}]] }
            west        { set location [list [expr {$pin_length / 2}] $y] }
            notch_west  { set location [list [expr {$notch_x - $pin_length / 2}] $y] }
        }
        if {$edge in {south notch_south}} {
            place_pin -pin_name $name -layer Metal2 -location $location -pin_size [list 0.2 $pin_length] -placed_status
        } else {
            place_pin -pin_name $name -layer Metal3 -location $location -pin_size [list $pin_length 0.2] -placed_status
        }
        incr index
    }
}

# ============================================================================
# West edge
# ============================================================================
# Ipatov stream, facing the Ipatov input registers in the north-west arm
spread_pins {ipt_valid ipt_ready ipt_last ipt_fp_index* ipt_data*} west \
    [expr {$inner_y + 100.0}] [expr {$core_y1 - 100.0}]

# ============================================================================
# Notch edges
# ============================================================================
# STS data on the notch's south edge above the STS banks, and its control on
# the notch's west edge, both clear of the inside corner.
spread_pins {sts_data*} notch_south [expr {$inner_x + 170.0}] [expr {$core_x1 - 40.0}]
spread_pins {sts_valid sts_ready sts_last sts_fp_index*} notch_west \
    [expr {$inner_y + 170.0}] [expr {$inner_y + 370.0}]

# ============================================================================
# South edge
# ============================================================================
# Verdict beside the compare unit, in the west half of the south-east arm
spread_pins {vrd_valid vrd_ready vrd_data*} south [expr {$inner_x + 10.0}] [expr {$inner_x + 400.0}]

# The core clock pin stands below the centroid of the L (five sixths of the
# arm width from the west edge), so that the trunk to the top of the clock
# tree runs straight north without repeaters.
set clock_x [expr {$core_x0 + 5.0 * ($inner_x - $core_x0) / 6.0}]
spread_pins {core_clk} south [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

# Resets, test and APB further east
spread_pins {core_rst_n test_mode scan_en scan_in* scan_out*} south \
    [expr {$inner_x + 420.0}] [expr {$inner_x + 560.0}]
spread_pins {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr} south \
    [expr {$inner_x + 570.0}] [expr {$core_x1 - 20.0}]

# ============================================================================
# Completeness
# ============================================================================
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a pin: $unplaced"
}

save_stage 2_4_pins
