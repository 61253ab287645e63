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

proc add_buffer {name master_name x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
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

# The SRAMs' clock pins come off clk during tree building, or the tree
# builder would put them on one macro tree with the registers, and go back
# on the register tree of their lane after it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    [$inst findITerm clk] disconnect
  }
}

# Registers north of the tile row, the packers and PCS output registers,
# get a root of their own in the north strip. A tree from the south reached
# them over the tiles with 270 ps of slew at TT. The lane's clock gates get
# a root of their own too, so that the registers behind them can be balanced
# apart from the others: in the first tree of this structure they came 30 to
# 60 ps after the ungated registers and pulled the mean arrival, from which
# the port budgets count, away from the ADC registers. The ADC input
# registers have a root of their own too, since they are clocked ahead of
# the tile (see the balance in the clock tree stage).
proc sink_side {inst} {
  global tile_y tile_height
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  if {[string match {*.adc_register/*} [$inst getName]]} {
    return adc
  }
  set box [$inst getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {$y > $tile_y + $tile_height ? "north" : "lane"}]
}
set north_root_y [expr {$tile_y + $tile_height + $clock_trunk_depth}]

# trunks
# Each clock has a binary trunk along the die, in the rows between the SRAMs'
# keep-out and the tile row, whose eight ends sit under the tile centres.
# Every hop is one lane pitch long, except the last half pitch to the tile
# centre, so each end is four hops from the root at the middle channel:
#   root to +-1 pitch, on to +-2 pitches,
#   from there to +-1 and +-3 pitches, then half a pitch to each tile centre.
# At the end the hop's net feeds a buffer that drives the tile's clock pin
# and nothing else, so the tile's own tree starts as early as the trunk
# allows, and a root for the lane's own registers in the south strip and one
# in the north strip. The tree builder makes the trees under the roots, and
# the next stage delays them to the tile's internal latency.
set centre [expr {[lindex $tile_x 0] + $tile_width / 2.0 + 3.5 * $lane_pitch}]

proc build_trunk {clock prefix trunk_y x_offset} {
  global block centre lane_pitch clock_trunk_buffer clock_tap_buffer north_root_y
  set port_net [$block findNet $clock]
  set sinks [dict create]
  set tile_pins [lrepeat 8 {}]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set lane [lane_of $inst]
    if {[[$inst getMaster] getName] eq "cdr_lane"} {
      lset tile_pins $lane $iterm
    } else {
      dict lappend sinks "$lane [sink_side $inst]" $iterm
    }
    $iterm disconnect
  }

  set root [add_buffer ${prefix}_root $clock_trunk_buffer [expr {$centre + $x_offset}] $trunk_y]
  [$root findITerm A] connect $port_net

  set spine {}
  set ends {}
  foreach side {-1 1} {
    set name [expr {$side < 0 ? "west" : "east"}]
    set first [add_buffer ${prefix}_${name}_1 $clock_trunk_buffer \
      [expr {$centre + $x_offset + $side * $lane_pitch}] $trunk_y]
    set second [add_buffer ${prefix}_${name}_2 $clock_trunk_buffer \
      [expr {$centre + $x_offset + 2 * $side * $lane_pitch}] $trunk_y]
    lappend spine $first
    add_net ${prefix}_${name}_1_net $first [list $second]
    set branches {}
    foreach branch_side {-1 1} {
      set branch_x [expr {$centre + 2 * $side * $lane_pitch + $branch_side * $lane_pitch}]
      set branch_name [string map {- m} ${prefix}_branch_[expr {round(($branch_x - $centre) / $lane_pitch)}]]
      # The branches one pitch from the middle would sit on the spine's
      # first buffers, so every branch moves 2 um towards its driver.
      set shift [expr {-$branch_side * 2.0}]
      set branch [add_buffer $branch_name $clock_trunk_buffer [expr {$branch_x + $x_offset + $shift}] $trunk_y]
      lappend branches $branch
      lappend ends [list $branch $branch_x]
    }
    add_net ${prefix}_${name}_2_net $second $branches
  }
  add_net ${prefix}_root_net $root $spine

  set lane_nets {}
  foreach end $ends {
    lassign $end branch branch_x
    set loads {}
    foreach side {-1 1} {
      set tap_x [expr {$branch_x + $side * $lane_pitch / 2.0}]
      set lane [expr {round(($tap_x - $centre) / $lane_pitch + 3.5)}]
      set tap [add_buffer ${prefix}_tap_$lane $clock_tap_buffer [expr {$tap_x + $x_offset}] $trunk_y]
      lappend loads $tap
      set tap_net [odb::dbNet_create $block ${prefix}_tap_${lane}_net]
      $tap_net setSigType CLOCK
      [$tap findITerm Y] connect $tap_net
      [lindex $tile_pins $lane] connect $tap_net
      foreach {side root_y root_x} [list lane $trunk_y 3.0 north $north_root_y 3.0 gate $trunk_y 6.0 adc $trunk_y 9.0] {
        if {![dict exists $sinks "$lane $side"]} {
          continue
        }
        set register_root [add_buffer ${prefix}_${side}_$lane $clock_tap_buffer [expr {$tap_x + $x_offset + $root_x}] $root_y]
        lappend loads $register_root
        set root_net [odb::dbNet_create $block ${prefix}_${side}_${lane}_net]
        $root_net setSigType CLOCK
        [$register_root findITerm Y] connect $root_net
        foreach iterm [dict get $sinks "$lane $side"] {
          $iterm connect $root_net
        }
        lappend lane_nets $root_net
      }
    }
    add_net [$branch getName]_net $branch $loads
  }
  return $lane_nets
}

# clk runs 2.7 um under the tile row and ring_clk two rows lower, both with
# SLVT buffers, which cost a few dozen cells of the SLVT share. The rows end
# 2 um under the tiles, so the highest free row starts 2.43 um under them.
set clk_lanes [build_trunk clk clock_trunk [expr {$tile_y - $clock_trunk_depth}] 0.0]
set ring_lanes [build_trunk ring_clk ring_trunk [expr {$tile_y - $clock_trunk_depth - 0.54}] 1.0]
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(clock|ring)_trunk_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trunk spacing
# With the usual spacing the router put the two trunks on neighbouring M6
# tracks. On the east side that coupled 42 fF of ring_clk wire into the clk
# spine, and lanes 4 and 5 clocked about 20 ps later at SS than the other
# lanes. Every trunk net keeps three times the usual spacing (0.096 um) on
# M5 to M7, where the extraction rules leave a third of the coupling. At
# five and eight times global routing stopped (GRT-0229, GRT-0228) on edge
# usage.
create_ndr -name trunk_spacing -spacing {M5:M7 *3}
set trunk_rule [$block findNonDefaultRule trunk_spacing]
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clock|ring)_trunk_(root|west|east|branch|tap)_} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "trunk nets with the spacing rule: $trunk_nets"

write_db $::env(STAGE_OUTPUT)
