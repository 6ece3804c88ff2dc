foreach name {NETLIST_LEFS NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL def-netlist: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(NETLIST_LEFS) $::env(NETLIST_DEF)] {
  if {![file readable $file]} {
    puts "FAIL def-netlist: cannot read $file"
    exit 1
  }
}

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# taps and fillers have no model and no signal
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match CORE_* [$master getType]] && [$master getType] ne "CORE"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "def-netlist: $::env(NETLIST_OUT) without [llength $physical] physical cells"
