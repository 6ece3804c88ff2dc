# the post-placement repair step does not apply the platform's dont-use list
set_dont_use $::env(DONT_USE_CELLS)

# the layout tool's own pricing of area against period, if the make include gives it
if {[info exists ::env(TOP_PLACE_REPAIR_TOOL_TCL)]} {
  source $::env(TOP_PLACE_REPAIR_TOOL_TCL)
}

