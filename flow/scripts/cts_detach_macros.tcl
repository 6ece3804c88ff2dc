set block [ord::get_db_block]

# array clock pins off the clock net
# The tree builder would give the banks a macro tree of their own, balanced apart
# from the registers that feed them. Their clock pins leave the net here, and the
# hook after the tree hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$name is not connected"
        }
        lappend ::macro_clock_pins [list $inst $name [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] array clock pins taken off [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 2}]]"
