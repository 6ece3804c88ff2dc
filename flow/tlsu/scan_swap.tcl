set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops of the partition chains
# The south-edge flops of chains 0 to 15 take scan_in at D, so they stay plain flops
# and out of the top's own chains.
set chain_flops {north_scan_in*}
set kept {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [string match $chain_flops [$inst getName]]} {
        set input [[$inst findITerm D] getNet]
        if {$input eq "NULL" || ![string match scan_in* [lindex [lmap bterm [$input getBTerms] {$bterm getName}] 0]]} {
            error "scan: [$inst getName] matches $chain_flops but its D is not a scan input"
        }
        lappend kept $inst
    }
}
if {[llength $kept] == 0} {
    error "scan: no flop matches $chain_flops"
}

# scan flops
# Each flop is made again under its name with its nets, because the cell's own swap
# refuses a master with more pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$inst in $kept || ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && $inst ni $kept &&
        ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr left
        puts "scan: no scan twin for [$inst getName] ([$master getName])"
    }
}
puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept on the partition chains, $left left without scan"
if {$left > 0} {
    error "scan: flops without a scan twin remain"
}
