# Routed stage after the repair: the top's M2 kept clear of the partitions'
# rail ends, by wires written again from a patch.
#
# The partition's abstract covers its M2 with one obstruction that ends at the
# partition's edge, so the router keeps the layer's 18 nm spacing from that
# edge. The partition's M2 rails end at the edge itself, and the deck's
# corner-to-corner rule on M2 (M2.S.6) asks 20 nm there, which the technology
# LEF does not state: a via's M2 enclosure 19 nm from the edge and 5 nm below a
# rail broke it (top run 38).
#
# The router could not mend this itself. With an M2 obstruction strip outside
# each partition edge it left the via in place (five spacing violations to the
# strips), and with the wires of the six nets near the edges destroyed it
# left each of them open at one pin (run 38a trials).
#
# EDGE_PATCH names a file of patches, one net each:
#
#   net NAME
#   old LAYER ( X Y ) ...     the net's routing statements now, in DEF form
#   new LAYER ( X Y ) ...     those that replace them
#
# Every 'old' statement must be in the net's wire as it stands, or the stage
# stops: a patch belongs to the layout that it was written for. The net's wire
# is then written again from its statements with the 'old' ones replaced.
# EDGE_PARTITION names the partition's master; the stage reports every net
# whose M2 comes within the layer's spacing plus 2 nm of a partition's east or
# west edge, before and after.

set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[$m2 getSpacing] + round(0.002 * $dbu)}]

# the partitions' east and west edges
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(EDGE_PARTITION)} {
        continue
    }
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box yMax] -1]
    lappend edges [list [$box xMax] [$box yMin] [$box yMax] 1]
}
if {[llength $edges] == 0} {
    error "edges: no instance of $::env(EDGE_PARTITION)"
}

proc near_edge {x1 y1 x2 y2} {
    foreach edge $::edges {
        lassign $edge x ylo yhi side
        if {$y2 < $ylo - $::reach || $y1 > $yhi + $::reach} {
            continue
        }
        if {$side < 0 && $x2 > $x - $::reach && $x1 < $x} {
            return 1
        }
        if {$side > 0 && $x1 < $x + $::reach && $x2 > $x} {
            return 1
        }
    }
    return 0
}

proc on_m2 {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [expr {[[$via getBottomLayer] getName] eq "M2" || [[$via getTopLayer] getName] eq "M2"}]
    }
    return [expr {[[$shape getTechLayer] getName] eq "M2"}]
}

proc nets_near_edges {} {
    set found {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {![near_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[on_m2 $shape] &&
                [near_edge [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

# a net's routing statements in DEF form, one a line, from the DEF writer
proc net_statements {net} {
    set def [file join $::env(RESULTS_DIR) 5_2_route_edges_net.def]
    # the whole block is written; the net's part is read back
    write_def $def
    set statements {}
    set file [open $def]
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside && [regexp "^\\s*- [string map {[ \\[ ] \\]} [$net getName]] " $line]} {
            set inside 1
            continue
        }
        if {$inside} {
            set line [string trim $line]
            if {[string match "- *" $line] || $line eq "END NETS"} {
                break
            }
            regsub {^\+ ROUTED } $line {} line
            regsub {^NEW } $line {} line
            regsub { ;$} $line {} line
            if {[regexp {^(M\d|Pad) } $line]} {
                lappend statements [string trim $line]
            }
        }
    }
    close $file
    return $statements
}

# a wire written again from DEF statements
proc encode_statements {net statements} {
    set old [$net getWire]
    if {$old ne "NULL"} {
        odb::dbWire_destroy $old
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        set words [regexp -all -inline {\S+} $statement]
        set layer [$::tech findLayer [lindex $words 0]]
        if {$layer eq "NULL" || [lindex $words 1] ne "(" || [lindex $words 4] ne ")"} {
            error "edges: statement not read: $statement"
        }
        set x [lindex $words 2]
        set y [lindex $words 3]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        set rest [lrange $words 5 end]
        if {[llength $rest] == 0} {
            continue
        }
        if {[lindex $rest 0] eq "("} {
            set x2 [lindex $rest 1]
            set y2 [lindex $rest 2]
            $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
        } elseif {[lindex $rest 0] eq "RECT"} {
            lassign [lrange $rest 2 5] a b c d
            $encoder addRect $a $b $c $d
        } else {
            set via [$::tech findVia [lindex $rest 0]]
            if {$via eq "NULL" || [llength $rest] != 1} {
                error "edges: statement not read: $statement"
            }
            $encoder addTechVia $via
        }
    }
    $encoder end
}

set before [nets_near_edges]
puts "edges: [llength $before] nets with M2 within [expr {1000.0 * $reach / $dbu}] nm of a partition edge before: $before"

# the patches
set patches {}
set file [open $::env(EDGE_PATCH)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set kind [lindex $line 0]
    set rest [string trim [string range $line [string length $kind] end]]
    switch -- $kind {
        net { lappend patches $rest; set old($rest) {}; set new($rest) {} }
        old { lappend old([lindex $patches end]) $rest }
        new { lappend new([lindex $patches end]) $rest }
        default { error "edges: patch line not read: $line" }
    }
}
close $file

set statements_of {}
foreach name $patches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "edges: patch for net $name, which the layout does not have"
    }
    set statements [net_statements $net]
    foreach statement $old($name) {
        set at [lsearch -exact $statements $statement]
        if {$at < 0} {
            error "edges: net $name has no statement '$statement'"
        }
        set statements [lreplace $statements $at $at]
    }
    lappend statements {*}$new($name)
    encode_statements $net $statements
    puts "edges: net $name written again, [llength $old($name)] statements replaced by [llength $new($name)]"
}

set after [nets_near_edges]
puts "edges: [llength $after] nets with M2 within [expr {1000.0 * $reach / $dbu}] nm of a partition edge after: $after"
write_db $results/5_2_route_edges.odb
