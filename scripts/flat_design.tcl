# the design, parasitics and constraints of a timing session, set up from the caller's
# root, corner, mode, session, sdc, top, netlists, views and SPEF files

# libraries of the flavors in use
set flavors {}
foreach netlist $netlists {
    set file [open $netlist]
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} [read $file]] {
        dict set flavors $suffix 1
    }
    close $file
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {suffix flavor} {L LVT R RVT SL SLVT} {
    if {![dict exists $flavors $suffix]} {
        continue
    }
    # the kit holds a later release of the simple RVT cells at FF, which the flow does not read
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
            stop "no $group $flavor library at $corner in $nldm"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries [need $nldm/fakeregfile_128x64.lib]
foreach view $views {
    lappend libraries [need $view]
}

# The clock gate's arcs hold a when condition on ENA and SE. OpenSTA passes no clock
# through a gate whose SE is held at 1, which leaves every gated register untimed in
# shift mode, so a copy without that condition is read.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach library $libraries {
    set file [open $library]
    if {[string match *.gz $library]} {
        zlib push gunzip $file
    }
    set text [read $file]
    close $file
    if {[string first $gate_condition $text] >= 0} {
        set library $session/[file rootname [file tail $library]].lib
        set file [open $library w]
        puts -nonewline $file [string map [list $gate_condition ""] $text]
        close $file
    }
    read_liberty $library
}

# netlists
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances without a cell, first [lrange $unlinked 0 4]"
}

# parasitics, each partition copy from the partition's file
if {$top eq "tlsu" && [llength $views] == 0} {
    set copies [get_cells -filter "ref_name == tlsu_part" *]
    if {[llength $copies] == 0} {
        stop "$top_netlist holds no tlsu_part"
    }
    set names {}
    foreach copy $copies {
        if {![get_property $copy is_hierarchical]} {
            stop "[get_full_name $copy] is linked to a cell, not to the partition's netlist"
        }
        read_spef -path [get_full_name $copy] [need $part_spef]
        lappend names --copy [get_full_name $copy]
    }
    read_spef [need $top_spef]

    # A net through a partition pin takes from each file only the wire on its
    # driver's side, and the far side's wire and pins are left out of its load.
    # Such nets are read again, joined across the pin.
    if {[catch {exec python3 $root/scripts/spef_boundary.py --top $top_spef --part $part_spef {*}$names \
            --out $session/boundary.spef} message]} {
        stop "the nets across the partition pins were not joined: $message"
    }
    puts "flat: [lindex [split $message \n] end]"
    read_spef $session/boundary.spef
    puts "flat: $top with [llength $copies] partition copies, [llength [get_cells -hierarchical *]] instances"
} elseif {$top eq "tlsu"} {
    read_spef [need $top_spef]
    puts "flat: $top over the views [lmap view $views {file tail $view}], [llength [get_cells -hierarchical *]] instances"
} else {
    read_spef [need $part_spef]
    puts "flat: $top alone, [llength [get_cells -hierarchical *]] instances"
}

# unannotated nets that reach a load
set limit 5
if {[info exists ::env(FLAT_UNANNOTATED_LIMIT)]} {
    set limit $::env(FLAT_UNANNOTATED_LIMIT)
}
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr dangling
    } else {
        lappend unannotated $name
    }
}
puts "flat: [llength $unannotated] unannotated drivers with loads, $dangling without"
if {[llength $unannotated] > $limit} {
    stop "[llength $unannotated] drivers with loads have no parasitics (at most $limit), first [lrange $unannotated 0 4]"
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# every endpoint timed
sta::with_output_to_variable text {check_setup -no_clock -unconstrained_endpoints}
foreach {pattern what} {{(\d+) unclocked} "register clock pins reached by no clock"
        {(\d+) unconstrained endpoint} "endpoints without a timing check"} {
    if {[regexp "There (?:is|are) $pattern" $text -> count] && $count > 0} {
        stop "$count $what"
    }
}
