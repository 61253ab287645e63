# clock balance on the extracted wires
# The tree chose each trim buffer on placement estimates at the slow corner
# alone, root by root. Routed, the lanes' register means spread over 9.5 ps
# at each corner and the two corners sat 8.7 ps apart. Here the trims of a
# lane and the Vt of its tile's tap take the choice whose mean over the
# lane's top registers lies nearest the tile's at both corners, judged on
# the extracted wires. The ADC registers keep their advance and their trims.

# The tile's mean register arrival in ps past its clock pin, by corner and
# clock: the views' internal latency plus the offset that flat timing adds.
proc tile_internal_latencies {} {
  global tile_views balance_view_offset
  set internal [dict create]
  foreach {role file_name} {slow cdr_lane_latency.txt fast cdr_lane_latency_fast.txt} {
    set file [open $tile_views/$file_name]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 2} {
        lassign $line clock latency
        dict set internal $clock $role [expr {$latency + [dict get $balance_view_offset $clock $role]}]
      }
    }
    close $file
  }
  return $internal
}

# The register clock pins under a clock net, as instance/pin names,
# through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Sums and counts of clock arrival in ps at each corner, keyed by lane and
# group: the tile's pin, a trim's name, or "fixed" for the lane's other top
# registers.
proc lane_arrival_sums {clock trim_of} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set name [get_full_name $pin]
    if {![regexp {^lanes\[([0-7])\]\.(tile/|adc_register/)?} $name -> lane group]} {
      continue
    }
    if {$group eq "adc_register/"} {
      continue
    }
    if {$group eq "tile/"} {
      set key "$lane tile"
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set key "$lane [expr {[dict exists $trim_of $sink] ? [dict get $trim_of $sink] : {fixed}}]"
    }
    if {![dict exists $sums $key]} {
      dict set sums $key [dict create slow 0.0 fast 0.0 count 0]
    }
    foreach role {slow fast} {
      dict set sums $key $role [expr {[dict get $sums $key $role] + 1e12 * [dict get $corners $role]}]
    }
    dict set sums $key count [expr {[dict get $sums $key count] + 1}]
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $sums "$lane tile"]} {
      error "no tile clock pin of $clock in lane $lane"
    }
    if {![dict exists $sums "$lane fixed"]} {
      dict set sums "$lane fixed" [dict create slow 0.0 fast 0.0 count 0]
    }
  }
  return $sums
}

# Tile minus mean top register arrival in ps at one corner, for a choice of
# the tap's master and each trim's.
proc lane_difference {lane role choice} {
  upvar sums sums internal internal by_master by_master by_tap by_tap
  set total [dict get $sums "$lane fixed" $role]
  set count [dict get $sums "$lane fixed" count]
  dict for {name master} $choice {
    if {$name eq "tap"} {
      set tile [dict get $by_tap $master "$lane tile" $role]
    } else {
      set total [expr {$total + [dict get $by_master $master "$lane $name" $role]}]
      incr count [dict get $by_master $master "$lane $name" count]
    }
  }
  return [expr {$tile + [dict get $internal $role] - $total / $count}]
}

proc worst_difference {lane choice} {
  upvar sums sums internal internal by_master by_master by_tap by_tap
  return [expr {max(abs([lane_difference $lane slow $choice]), abs([lane_difference $lane fast $choice]))}]
}

# every combination of one master for each name
proc combinations {options} {
  if {[dict size $options] == 0} {
    return [list {}]
  }
  set name [lindex [dict keys $options] 0]
  set choices {}
  foreach rest [combinations [dict remove $options $name]] {
    foreach master [dict get $options $name] {
      lappend choices [dict merge [dict create $name $master] $rest]
    }
  }
  return $choices
}

proc balance_trims {clock prefix} {
  global block clock_delay_trims clock_tap_trims
  set internal [dict get [tile_internal_latencies] $clock]

  set trims {}
  set trim_of [dict create]
  set current [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^${prefix}_trim_\[0-7\]_(lane|north|gate)\$" $name]} {
      lappend trims $inst
      dict set current $name [[$inst getMaster] getName]
      foreach sink [clock_sinks [[$inst findITerm Y] getNet]] {
        dict set trim_of $sink $name
      }
    }
  }
  set taps {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set tap [$block findInst ${prefix}_tap_$lane]
    lappend taps $tap
    dict set current ${prefix}_tap_$lane [[$tap getMaster] getName]
  }

  # arrivals with every trim at each size in turn, then every tap at each
  # Vt, the other kind as built
  set sums [lane_arrival_sums $clock $trim_of]
  set by_master [dict create]
  foreach master_name $clock_delay_trims {
    foreach trim $trims {
      $trim swapMaster [[ord::get_db] findMaster $master_name]
    }
    dict set by_master $master_name [lane_arrival_sums $clock $trim_of]
  }
  foreach trim $trims {
    $trim swapMaster [[ord::get_db] findMaster [dict get $current [$trim getName]]]
  }
  set by_tap [dict create]
  foreach master_name $clock_tap_trims {
    foreach tap $taps {
      $tap swapMaster [[ord::get_db] findMaster $master_name]
    }
    dict set by_tap $master_name [lane_arrival_sums $clock $trim_of]
  }

  # per lane, the choice with the smallest worst corner, unless the built
  # one is within half a ps of it
  set as_built {}
  set chosen {}
  set changed {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set kept [dict create tap [dict get $current ${prefix}_tap_$lane]]
    set options [dict create tap $clock_tap_trims]
    foreach trim $trims {
      set name [$trim getName]
      if {[string match ${prefix}_trim_${lane}_* $name]} {
        dict set kept $name [dict get $current $name]
        dict set options $name $clock_delay_trims
      }
    }
    set best $kept
    set best_worst [worst_difference $lane $kept]
    foreach choice [combinations $options] {
      set worst [worst_difference $lane $choice]
      if {$worst < $best_worst} {
        set best $choice
        set best_worst $worst
      }
    }
    if {$best_worst > [worst_difference $lane $kept] - 0.5} {
      set best $kept
    }
    dict for {name master} $best {
      set inst [expr {$name eq "tap" ? [lindex $taps $lane] : [$block findInst $name]}]
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {$master ne [dict get $kept $name]} {
        lappend changed "[$inst getName] $master"
      }
    }
    lappend as_built [format "%d %.1f/%.1f" $lane [lane_difference $lane slow $kept] [lane_difference $lane fast $kept]]
    lappend chosen [format "%d %.1f/%.1f" $lane [lane_difference $lane slow $best] [lane_difference $lane fast $best]]
  }
  puts "balance trims $clock, tile minus top registers in ps at slow/fast, as built: [join $as_built {, }]"
  puts "balance trims $clock, chosen: [join $chosen {, }]"
  puts "balance trims $clock: [llength $changed] cells resized: [join $changed {, }]"
}

foreach {clock prefix} $balance_trim_clocks {
  balance_trims $clock $prefix
}
