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

proc add_buffer {name x y} {
  global block clock_trunk_buffer
  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set site_x [ord::microns_to_dbu 0.054]
  set row_y [ord::microns_to_dbu 0.27]
  set x_dbu [expr {round([ord::microns_to_dbu $x] / double($site_x)) * $site_x - [$master getWidth] / 2}]
  set y_dbu [expr {round([ord::microns_to_dbu $y] / double($row_y)) * $row_y}]
  $inst setLocation [expr {$x_dbu - $x_dbu % $site_x}] $y_dbu
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name driver sinks} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach sink $sinks {
    [$sink findITerm A] connect $net
  }
  return $net
}

# sinks of clk by lane
# The SRAMs' clock pins come off the net during tree building, or the tree
# builder would put them on one macro tree with the tiles, and go back on the
# register tree of their lane after it.
set clk_net [$block findNet clk]
set lane_sinks [lrepeat 8 {}]
set sram_clocks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend sram_clocks $iterm
    continue
  }
  set lane [lane_of $inst]
  lset lane_sinks $lane [concat [lindex $lane_sinks $lane] [list $iterm]]
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# clk trunk
# A binary tree along the die, in the gap under the tile row, whose eight
# taps sit at the tile centres. Every hop is half a lane pitch long and ends
# in a buffer, so each tap is seven equal hops from the root:
#   root at the middle, four hops to x = middle -+ 2 pitches,
#   two hops to middle -+ 1 and -+ 3 pitches, one hop to each lane centre.
# The horizontal hops are routed on M6 and the drops to the pins on M7.
set hop [expr {$lane_pitch / 2.0}]
set trunk_y [expr {$tile_y - $clock_trunk_depth}]
set centre [expr {[lindex $tile_x 0] + $tile_width / 2.0 + 3.5 * $lane_pitch}]
set root [add_buffer clock_trunk_root $centre $trunk_y]
set clk_port_net $clk_net
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clk_port_net

# Buffers from x_from toward x_to, one a hop, the last at x_to. Returns them
# in order from the driver.
proc chain {prefix x_from x_to} {
  global hop trunk_y
  set steps [expr {round(abs($x_to - $x_from) / $hop)}]
  set direction [expr {$x_to > $x_from ? 1.0 : -1.0}]
  set buffers {}
  for {set step 1} {$step <= $steps} {incr step} {
    lappend buffers [add_buffer ${prefix}_$step [expr {$x_from + $direction * $step * $hop}] $trunk_y]
  }
  return $buffers
}

# Links a chain: the first buffer is a sink of the driver's net, which the
# caller makes; every later one hangs on the one before it.
proc link_chain {prefix buffers} {
  for {set index 1} {$index < [llength $buffers]} {incr index} {
    add_net ${prefix}_$index [lindex $buffers [expr {$index - 1}]] [list [lindex $buffers $index]]
  }
  return [lindex $buffers end]
}

set tap_nets {}
set first_level {}
set level_one {}
foreach side {-1 1} {
  set name [expr {$side < 0 ? "west" : "east"}]
  set buffers [chain clock_trunk_$name $centre [expr {$centre + $side * 2 * $lane_pitch}]]
  lappend first_level [lindex $buffers 0]
  lappend level_one [list [link_chain clock_trunk_${name}_net $buffers] [expr {$centre + $side * 2 * $lane_pitch}]]
}
add_net clock_trunk_root_net $root $first_level

foreach entry $level_one {
  lassign $entry driver x
  set firsts {}
  set ends {}
  foreach side {-1 1} {
    set name [string map {- m} clock_branch_[expr {round(($x - $centre) / $lane_pitch)}]_$side]
    set buffers [chain $name $x [expr {$x + $side * $lane_pitch}]]
    lappend firsts [lindex $buffers 0]
    lappend ends [list [link_chain ${name}_net $buffers] [expr {$x + $side * $lane_pitch}]]
  }
  add_net [$driver getName]_net $driver $firsts
  foreach end $ends {
    lassign $end branch branch_x
    set taps {}
    foreach side {-1 1} {
      set tap_x [expr {$branch_x + $side * $hop}]
      set lane [expr {round(($tap_x - [lindex $tile_x 0] - $tile_width / 2.0) / $lane_pitch)}]
      lappend taps [list $lane [add_buffer clock_tap_$lane $tap_x $trunk_y]]
    }
    add_net [$branch getName]_net $branch [lmap tap $taps {lindex $tap 1}]
    foreach tap $taps {
      lassign $tap lane buffer
      set net [odb::dbNet_create $block clock_tap_${lane}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach iterm [lindex $lane_sinks $lane] {
        $iterm connect $net
      }
      lappend tap_nets $net
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(STAGE_OUTPUT)
