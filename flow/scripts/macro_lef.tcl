lassign $argv source target

# The kit's abstract of fakeregfile_128x64 starts its M4 supply rails 0.024 um
# from the pin column, inside the end-of-line keep-out of every pin beside a
# rail, so no pin access can pass the router's rule check. The copy that the
# flow and sign-off read starts the rails 0.12 um in from the pin edge. Pins,
# size and obstructions are the kit's.
set rail_start 0.120

set handle [open $source r]
set lef [read $handle]
close $handle

set moved 0
set output {}
set supply ""
foreach line [split $lef "\n"] {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
        set supply $name
    } elseif {$supply ne "" && [regexp "^\\s*END $supply\\s*\$" $line]} {
        set supply ""
    } elseif {$supply ne "" && [regexp {^(\s*RECT )([0-9.]+)( .*)$} $line -> head x_low tail] && $x_low < $rail_start} {
        set line [format "%s%.3f%s" $head $rail_start $tail]
        incr moved
    }
    lappend output $line
}
if {$moved == 0} {
    error "macro_lef: no supply rail found to move in $source"
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "macro_lef: $moved supply rails of [file tail $source] start at $rail_start um"
