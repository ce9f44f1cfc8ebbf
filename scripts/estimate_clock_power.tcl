# ----------------------------------------------------------------------------
# estimate_clock_power.tcl  Clock-tree power of a stage database
# ----------------------------------------------------------------------------
# Run as: ODB=build/fpc/4_cts.odb ACTIVITY=RUN/activity/activity.tcl \
#         openroad -no_init -exit scripts/estimate_clock_power.tcl
# Typical corner on placement parasitics, with the pin activity of an earlier
# sign-off run. Pins of new clock cells take the activity of their clock or
# of the clock gate they sit behind (copies take their original's).
proc fail {message} {
    puts "ESTIMATE FAIL $message"
    exit 1
}

foreach name {ODB ACTIVITY PLATFORM_DIR SRAM_DIR} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
foreach path [list $::env(ODB) $::env(ACTIVITY)] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_load 0.01 [all_outputs]
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ACTIVITY)
foreach clock {core_clk pclk} {
    if {![info exists ::so::activity($clock)]} {
        fail "no activity for $clock in $::env(ACTIVITY)"
    }
}

# ============================================================================
# Clock network activity
# ============================================================================
set block [ord::get_db_block]
set gate_nets {}
array set tree_cells {}

proc mark_network {net rate duty} {
    global gate_nets tree_cells
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                fail "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            sta::set_power_pin_activity $pin $rate $duty
            if {![$iterm isInputSignal]} continue
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set tree_cells([$inst getName]) 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set tree_cells([$inst getName]) 1
                set original [regsub {_clone_[0-9]+$} [string map {\\ {}} [$inst getName]] {}]
                set key "[string map {/ .} $original].GCLK"
                if {![info exists ::so::activity($key)]} {
                    fail "no activity for gate output $key"
                }
                lappend gate_nets [list [[$inst findITerm GCLK] getNet] {*}$::so::activity($key)]
            }
        }
    }
}

foreach clock {core_clk pclk} {
    mark_network [$block findNet $clock] {*}$::so::activity($clock)
}
foreach entry $gate_nets {
    mark_network {*}$entry
}

# ============================================================================
# Report
# ============================================================================
report_power
set total 0.0
set count 0
foreach name [array names tree_cells] {
    set power [sta::instance_power [get_cells $name] [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    incr count
}
puts [format "clock tree cells  %6d" $count]
puts [format "clock tree power  %9.2f mW" [expr {1000.0 * $total}]]
puts "ESTIMATE PASS"
