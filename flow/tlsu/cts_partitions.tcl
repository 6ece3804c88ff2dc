# The partitions' clock pins are left out of the register tree, which the
# builder otherwise delays by some 50 ps to put the pins about 400 ps ahead of
# the registers for the partitions' own trees. The pins are fed after the tree
# from a branch of their own off the clock port, in cts_repair.tcl.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tlsu_part"} {
    set iterm [$inst findITerm clk_core]
    lappend ::partition_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $::partition_clock_pins] partition clock pins taken off clk_core"
