# ----------------------------------------------------------------------------
# mutate.tcl  Placed block with four floorplan faults
# ----------------------------------------------------------------------------
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Lower STS macro turned to R0, so its pins face away from the channel
set macro [$block findInst u_sts_ram1/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# An STS pin moved to the west edge
set pin [lindex [[$block findBTerm sts_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 800000 1000 800200

# The core clock pin moved back east of the verdict pins, where release
# 1.0 had it, 300 um east of the inside corner of the L
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2 + 300 * [$block getDbUnitsPerMicron]}]
set x [expr {$x - $x % 480}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 100}] $y0 [expr {$x + 100}] $y1

# One chain cut at a scan data pin
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
        break
    }
}

# One register of the Ipatov BIST stage moved out of its channel into the
# south-west quadrant. The turned STS macro closes the STS channel, so the
# fault goes to the other pair.
set inst [$block findInst {u_ipt_bist_stage/bist_enable_q$_DFF_P_}]
if {$inst eq "NULL"} {
    error "mutate.tcl: no u_ipt_bist_stage/bist_enable_q\$_DFF_P_"
}
$inst setLocation [expr {200 * [$block getDbUnitsPerMicron]}] [expr {200 * [$block getDbUnitsPerMicron]}]

write_db $::env(BAD_ODB)
