# partition clock branch against the top's registers
# The partitions' port budgets and the top's count from the mean clock arrival at
# each level's own registers, so a partition's registers should clock with the
# top's. Their own tree adds PARTITION_CLOCK_LATENCY at the slow corner behind
# the clock pin. Buffers are added at the root of the partitions' branch until
# the pins come within a buffer's delay of the top's mean less that latency.
proc tlsu_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

proc tlsu_align_partition_clock {estimate} {
  set block [ord::get_db_block]
  set internal $::env(PARTITION_CLOCK_LATENCY)
  set register_pins [all_registers -clock clk_core -clock_pins]
  set partition_pins [get_pins u_part*/clk_core]
  set added 0
  while {1} {
    {*}$estimate
    set registers [tlsu_mean_arrival $register_pins]
    set partitions [tlsu_mean_arrival $partition_pins]
    set lag [expr {$registers - $internal - $partitions}]
    puts [format "partition clock: registers %.1f ps, partition pins %.1f ps, %.1f ps to add" \
      $registers $partitions $lag]
    if {$lag < 15.0 || $added >= 24} {
      break
    }

    # the new buffer drives the branch's first buffer, next to it
    set root [[$block findBTerm clk_core] getNet]
    set first {}
    foreach iterm [$root getITerms] {
      if {[string match partition_clock* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set first $iterm
      }
    }
    if {$first eq ""} {
      utl::error FLW 932 "the partitions' clock branch has no buffer on clk_core"
    }
    lassign [[$first getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
      -load_pins [get_pins [[$first getInst] getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name partition_clock_delay -net_name partition_clock_delay
    incr added
  }
  puts "partition clock: $added buffers added at the root of the branch"
  return $added
}
