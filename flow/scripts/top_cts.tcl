set corners {SS FF}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

proc read_constraints {} {
  global project_dir design
  sta::redirect_string_begin
  read_sdc $project_dir/constraints/${design}_func.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "the SDC names objects that the design does not have"
  }
  unset_case_analysis [get_ports scan_en]
}

read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer M4

proc lane_of {inst} {
  global tile_x tile_width
  if {[regexp {^lanes\\\[([0-7])\\\]\.} [$inst getName] -> lane]} {
    return $lane
  }
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set best 0
  for {set lane 1} {$lane < 8} {incr lane} {
    set centre [expr {[lindex $tile_x $lane] + $tile_width / 2.0}]
    set best_centre [expr {[lindex $tile_x $best] + $tile_width / 2.0}]
    if {abs($x - $centre) < abs($x - $best_centre)} {
      set best $lane
    }
  }
  return $best
}

# The SRAMs' clock pins were taken off the clk net with the trunk.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      error "[$inst getName]/clk is still connected"
    }
    lappend sram_clocks $iterm
  }
}
set tap_nets {}
foreach net [$block getNets] {
  if {[string match clock_tap_*_net [$net getName]]} {
    lappend tap_nets $net
  }
}

# trees under the taps and for ring_clk
# Each tap feeds its tile and the lane's own registers. The tile's Liberty
# gives its internal insertion as clock-tree path delay, and the tree builder
# delays the lane's registers to match it. Nets behind clock gates are listed
# too, since only listed nets get a tree.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets ring_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels

# SRAM clocks onto the register tree
# Each SRAM takes the leaf net of the nearest register of its lane whose
# clock comes from the lane's tap through buffers alone, not through a gate.
proc from_tap {net} {
  while {![string match clock_tap_*_net [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  set lane [lane_of $inst]
  set pin_box [$iterm getBBox]
  set sram_x_dbu [$pin_box xMin]
  set sram_y_dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net "NULL"
  set best_distance 1e12
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {[lane_of $other] != $lane || !([string match *DFF* $master] || [string match SDF* $master])} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || ![from_tap $net]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $sram_x_dbu) + abs($other_y - $sram_y_dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "no register clock net found for [$inst getName]"
  }
  $iterm connect $best_net
  puts "[$inst getName]: clock from [$best_net getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

set_propagated_clock [all_clocks]
detailed_placement

# constraints with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# registers balanced to the tiles
# The tree builder balances the lane's registers against the tile's clock
# pin plus the view's clock-tree path delay, but only roughly. A chain of
# buffers ahead of the earlier side, the tile's branch or the registers'
# branches with their clock gates and the SRAMs on their leaves, is grown
# one buffer at a time until the two means at the slow corner are within
# half a buffer.

# Mean slow-corner latency of the clock pins that match, in ps.
proc mean_latency {clock pattern exclude} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set name [get_full_name $pin]
    if {[string match $pattern $name] && ![string match $exclude $name]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock pin of $clock matches $pattern"
  }
  return [expr {1e12 * $sum / $count}]
}

# The net where the path from the root to the pin branches off, and its other
# loads. Delaying those loads delays everything but the pin's own branch.
proc branch_point {root_net pin} {
  set iterm $pin
  while {1} {
    set net [$iterm getNet]
    set others {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && $load ne $iterm} {
        lappend others $load
      }
    }
    if {[llength $others] > 0 || $net eq $root_net} {
      return [list $net $others]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[[$pin getInst] getName] is not reached from [$root_net getName]"
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Adds a buffer ahead of the loads of each group {net loads}, one round at a
# time, until the early pins are no more than half a round before the late.
proc delay_loads {label clock groups early late} {
  global block clock_delay_buffer
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set early_latency [mean_latency $clock {*}$early]
  set late_latency [mean_latency $clock {*}$late]
  set rounds 0
  set step 0.0
  while {$late_latency - $early_latency > $step / 2.0} {
    set next_groups {}
    foreach group $groups {
      lassign $group input_net loads
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      set name clock_delay_${label}_[llength $next_groups]_$rounds
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      foreach iterm $loads {
        $iterm connect $net
      }
      lappend next_groups [list $net $loads]
    }
    set groups $next_groups
    incr rounds
    estimate_parasitics -placement
    set before $early_latency
    set early_latency [mean_latency $clock {*}$early]
    set step [expr {$early_latency - $before}]
    if {$step <= 0.0} {
      error "a delay buffer on $label made its pins no later"
    }
  }
  return $rounds
}

# The tiles' pins and the registers, each as a pattern and an exclusion.
# Late registers delay each tile pin on its own net, late tiles delay the
# registers' side where the first tile's path branches off.
proc balance {label clock root_net tile_pins tiles registers} {
  set tile_latency [mean_latency $clock {*}$tiles]
  set register_latency [mean_latency $clock {*}$registers]
  if {$register_latency < $tile_latency} {
    lassign [branch_point $root_net [lindex $tile_pins 0]] net others
    if {[llength $others] == 0} {
      error "the registers of $label share the tile's branch to the end"
    }
    set rounds [delay_loads $label $clock [list [list $net $others]] $registers $tiles]
    set delayed registers
  } else {
    set groups [lmap pin $tile_pins {list [$pin getNet] [list $pin]}]
    set rounds [delay_loads $label $clock $groups $tiles $registers]
    set delayed tiles
  }
  puts [format "balance %s: %d buffers ahead of the %s, registers %.1f ps, tiles %.1f ps" $label $rounds \
    $delayed [mean_latency $clock {*}$registers] [mean_latency $clock {*}$tiles]]
}

for {set lane 0} {$lane < 8} {incr lane} {
  set tile_pin [[$block findInst "lanes\\\[$lane\\\].tile"] findITerm clk]
  set tiles [list "lanes\\\[$lane\\\].tile/*" {}]
  set registers [list "lanes\\\[$lane\\\].*" "lanes\\\[$lane\\\].tile/*"]
  balance clk_$lane clk [$block findNet clock_tap_${lane}_net] [list $tile_pin] $tiles $registers
}
set ring_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    lappend ring_tiles [$inst findITerm ring_clk]
  }
}
set tiles [list "lanes\\\[*\\\].tile/*" {}]
set registers [list * "lanes\\\[*\\\].tile/*"]
balance ring_clk ring_clk [$block findNet ring_clk] $ring_tiles $tiles $registers
detailed_placement

read_constraints
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_latency -clock ring_clk
report_clock_skew

# repair at both corners
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUTPUT)
