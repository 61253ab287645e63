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

# trees under the lanes' register roots
# Each register root feeds its lane's own registers and clock gates. Nets
# behind clock gates are listed too, since only listed nets get a tree.
set tree_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clock|ring)_trunk_lane_[0-7]_net$} [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
if {[llength $tree_nets] != 16} {
  error "[llength $tree_nets] lane register nets, not 16"
}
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
# Each SRAM gets a leaf buffer of its own beside its clock pin, in parallel
# with the leaf buffer of the nearest register of its lane whose clock comes
# from the lane's root through buffers alone, not through a gate. On that
# register's leaf the SRAM's 25 fF pin slowed the leaf and its ADC
# registers, one of which missed the port skew bar in the first layout.
proc from_tap {net} {
  while {![string match clock_trunk_lane_*_net [$net getName]]} {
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
  set leaf [[$best_net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] clock_sram_$lane]
  $buffer setLocation [expr {$sram_x_dbu - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 2.0]}] $sram_y_dbu
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_${lane}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "[$inst getName]: clock beside [$leaf getName], whose registers are [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

set_propagated_clock [all_clocks]
detailed_placement

# constraints with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# registers balanced to the tiles
# A tile's registers see its clock pin's latency plus the tile's own tree,
# whose mean over the tile's registers at the slow corner the tile's views
# give. The lane's registers are balanced to that, so that paths between
# the top's registers and the tile's see no more skew than paths inside a
# tile. A chain of buffers goes ahead of the earlier side's root, the lane's
# register root or the tile's tap: BUFx4 while the difference exceeds one
# of them, then one last buffer whose size and Vt give the smallest
# difference that remains.

# The tile's mean internal latency of a clock in ps.
proc tile_internal_latency {clock} {
  global tile_views
  set file [open $tile_views/cdr_lane_latency.txt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "no latency of $clock in the tile's views"
}

# Mean slow-corner latency in ps of the clock pins of each lane, as
# {tiles registers}, from one timing update.
proc lane_latencies {clock} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set name [get_full_name $pin]
    if {![regexp {^lanes\[([0-7])\]\.(tile/)?} $name -> lane tile]} {
      continue
    }
    set side [expr {$tile ne "" ? "tiles" : "registers"}]
    dict lappend sums "$lane $side" [dict get $corners slow]
  }
  set means [dict create]
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach side {tiles registers} {
      if {![dict exists $sums "$lane $side"]} {
        error "no $side clock pin of $clock in lane $lane"
      }
      set values [dict get $sums "$lane $side"]
      dict set means $lane $side [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# Tile minus register latency in ps, for each lane, with the tile's own tree.
proc lane_differences {clock internal} {
  estimate_parasitics -placement
  set differences {}
  dict for {lane means} [lane_latencies $clock] {
    lappend differences [expr {[dict get $means tiles] + $internal - [dict get $means registers]}]
  }
  return $differences
}

# A buffer ahead of the load pin, on the load's old net.
proc insert_delay {name master_name load} {
  global block
  set input_net [$load getNet]
  lassign [[$load getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  $load disconnect
  $load connect $net
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc balance_lanes {clock prefix} {
  global block clock_delay_buffer clock_delay_trims
  set internal [tile_internal_latency $clock]
  set differences [lane_differences $clock $internal]
  puts [format "balance %s: tile's own tree %.1f ps, tile minus registers %s ps" $clock $internal \
    [join [lmap difference $differences {format %.1f $difference}] " "]]

  # whole buffers
  # about one BUFx4 driving another buffer at the slow corner
  set step 35.0
  set chains [lrepeat 8 {}]
  for {set round 0} {$round < 12} {incr round} {
    set added {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set difference [lindex $differences $lane]
      if {abs($difference) <= $step} {
        continue
      }
      set side [expr {$difference > 0 ? "lane" : "tap"}]
      set load [[$block findInst ${prefix}_${side}_$lane] findITerm A]
      lset chains $lane [linsert [lindex $chains $lane] 0 \
        [insert_delay ${prefix}_delay_${lane}_$round $clock_delay_buffer $load]]
      lappend added $lane
    }
    if {[llength $added] == 0} {
      break
    }
    set before $differences
    set differences [lane_differences $clock $internal]
    foreach lane $added {
      if {abs([lindex $differences $lane]) >= abs([lindex $before $lane])} {
        error "a delay buffer in lane $lane of $clock made the difference no smaller"
      }
    }
  }

  # one trimmed buffer
  # Each lane takes one more buffer, and every size in the list is tried on
  # all lanes at once. A lane keeps the size with the smallest difference, or
  # drops the buffer if none beats the difference without it.
  set trims {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set side [expr {[lindex $differences $lane] > 0 ? "lane" : "tap"}]
    set load [[$block findInst ${prefix}_${side}_$lane] findITerm A]
    lappend trims [insert_delay ${prefix}_trim_$lane [lindex $clock_delay_trims 0] $load]
  }
  set best [lmap difference $differences {list {} $difference}]
  foreach master_name $clock_delay_trims {
    foreach trim $trims {
      $trim swapMaster [[ord::get_db] findMaster $master_name]
    }
    set trimmed [lane_differences $clock $internal]
    for {set lane 0} {$lane < 8} {incr lane} {
      if {abs([lindex $trimmed $lane]) < abs([lindex $best $lane 1])} {
        lset best $lane [list $master_name [lindex $trimmed $lane]]
      }
    }
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    set trim [lindex $trims $lane]
    lassign [lindex $best $lane] master_name difference
    if {$master_name eq ""} {
      set net [[$trim findITerm Y] getNet]
      set input_net [[$trim findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $trim} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $net
    } else {
      $trim swapMaster [[ord::get_db] findMaster $master_name]
    }
  }
  set differences [lane_differences $clock $internal]
  puts [format "balance %s: after %s, tile minus registers %s ps" $clock \
    [join [lmap chain $chains {llength $chain}] "/"] \
    [join [lmap difference $differences {format %.1f $difference}] " "]]
}

balance_lanes clk clock_trunk
balance_lanes ring_clk ring_trunk
detailed_placement

read_constraints
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_latency -clock ring_clk
report_clock_skew

# repair at both corners
repair_design
repair_timing -setup -skip_pin_swap

# Where a level frees delay cells for hold repair, only hold repair gets them.
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}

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
