# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks on the placed block
# ----------------------------------------------------------------------------
source flow/setup.tcl
set failures {}

# ============================================================================
# Constraints
# ============================================================================
# The SDC stops on a query that matches nothing; the reader's own warnings
# (an unknown object in an exception, say) fail here too.
read_db $build/3_place.odb
tee -quiet -variable sdc_log {read_constraints}
foreach line [split $sdc_log "\n"] {
    if {[string match -nocase *warning* $line]} {
        lappend failures "constraints: $line"
    }
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
    if {[string match -nocase *warning* $line]} {
        lappend failures "check_setup: $line"
    }
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$first getName] < [$second getName] &&
            [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro [$first getName] overlaps [$second getName]"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: constraints, macros and supplies clean"
