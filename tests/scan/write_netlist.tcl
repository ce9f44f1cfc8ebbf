# ----------------------------------------------------------------------------
# write_netlist.tcl  Logic netlist of a placed or routed database
# ----------------------------------------------------------------------------
read_db $::env(SCAN_DB)

# Fill, decap, tap and antenna cells carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ni {CORE BLOCK}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
