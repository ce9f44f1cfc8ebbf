# ----------------------------------------------------------------------------
# mutate.tcl  Block view with one clock-to-output arc shifted
# ----------------------------------------------------------------------------
lassign $argv good bad pin delta

set channel [open $good]
set lines [split [read $channel] "\n"]
close $channel

# Rise and fall delay tables of the pin's rising_edge arc
set inside_pin 0
set inside_arc 0
set inside_table 0
set shifted 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside_pin [expr {$name eq $pin}]
        set inside_arc 0
    }
    if {$inside_pin && [regexp {timing_type : rising_edge;} $line]} {
        set inside_arc 1
    }
    if {$inside_arc && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set inside_table 1
    }
    if {$inside_table && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set moved {}
        foreach value [split $values ,] {
            lappend moved [format %.5f [expr {[string trim $value] + $delta}]]
        }
        set line $head[join $moved ,]$tail
        set inside_table 0
        incr shifted
    }
    lappend result $line
}
if {$shifted != 2} {
    puts "mutate.tcl: found $shifted delay tables on the rising_edge arc of $pin, not 2"
    exit 1
}

set channel [open $bad w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "mutate.tcl: $pin clock-to-output delay moved by $delta ns in $bad"
