# ----------------------------------------------------------------------------
# mutate.tcl  Routed block with one scan enable held low
# ----------------------------------------------------------------------------
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set chain [expr {[info exists ::env(CHAIN)] ? $::env(CHAIN) : 6}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : 400}]

# Walk back from the scan output, one driver a net, through buffers,
# inverters and lockup latches
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flop NULL
for {set count 0} {$count < $stage} {incr count} {
    set flop NULL
    while {$flop eq "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "chain $chain ends after $count stages at net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            set flop $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$inst findITerm GATE_N] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain passes through $master [$inst getName]"
        }
    }
}

# Scan enable of that stage tied low. The chain still traces whole, so
# only the shift simulation can see the cut.
set tie NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set tie [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$tie eq "NULL"} {
    error "no tie-low cell"
}
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $tie
puts "chain $chain stage $stage [$flop getName]: scan enable on [$tie getName]"

write_db $::env(BAD_ODB)
