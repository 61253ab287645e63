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
  if {[llength [info procs apply_hold_margins]] && [info exists ::clock_tree_built]} {
    apply_hold_margins
  }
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
# Each register root feeds its lane's own registers and clock gates, south
# or north of the tile row. Nets
# behind clock gates are listed too, since only listed nets get a tree.
set tree_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clock|ring)_trunk_(lane|north|gate|adc)_[0-7]_net$} [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
if {[llength $tree_nets] < 16} {
  error "[llength $tree_nets] register root nets, fewer than one a lane for each clock"
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The trees' nets take no spacing rule. The global router dropped the rule
# on the gated capture roots to relieve the strips, and in one build its
# incremental pass then counted 200 tracks of use in one gcell of such a
# net and stopped (GRT-0232).
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none

# wide leaves
# The tree builder's clusters can reach across a lane where a few registers
# sit in a channel: a ring_clk leaf of 11 registers over 71 um read 71 ps of
# slew at TT at global route. A net of the tree whose loads span more than
# the limit is split in two at the median of its longer side, and the half
# farther from its buffer gets a copy of that buffer among its loads, on the
# same input net, so both halves stay at the same level of the tree.
proc split_wide_nets {limit} {
  global block
  set split 0
  foreach net [$block getNets] {
    if {![regexp {^(clknet_|clock_split_)} [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    if {[[$buffer findITerm A] getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns [expr {max($width, $height)}]] <= $limit} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set middle [expr {[llength $loads] / 2}]
    set halves [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]]
    set driver_at [lindex [$buffer getLocation] $axis]
    set far [expr {abs([lindex $loads 0 $axis] - $driver_at) > abs([lindex $loads end $axis] - $driver_at) ? 0 : 1}]
    set moved [lindex $halves $far]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 0}]] / double([llength $moved]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
    set copy [odb::dbInst_create $block [$buffer getMaster] clock_split_[incr ::clock_splits]]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block clock_split_${::clock_splits}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split
  }
  return $split
}

set clock_splits 0
for {set pass 0} {$pass < 8} {incr pass} {
  set split [split_wide_nets $clock_net_span]
  puts "wide clock nets split: $split"
  if {$split == 0} {
    break
  }
}

# Leaves that drive more than a few registers take the strongest tree buffer.
set upsized 0
foreach net [$block getNets] {
  if {![regexp {^(clknet_|clock_split_)} [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq [lindex $clock_buffers end]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 4} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
    incr upsized
  }
}
puts "leaf buffers upsized: $upsized"

# SRAM clocks at the lane's trunk end
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that starts the lane's register root, ahead of the buffers that later
# delay the root to the tile's latency. The SRAM then clocks about 130 ps
# before the registers that feed it, which covers its 50 ps hold time on
# every input. On the leaf of the nearest register, as in release 1.1, each
# of its 144 address, enable and data inputs needed a delay cell, and its
# 25 fF pin slowed that leaf's ADC registers. The inputs keep over 300 ps of
# setup slack at SS, and the read data still comes 218 ps after the clock.
# The SRAM's view is typical only, so its clock-to-output does not slow at
# SS while the tree does. Fed from the root's input alone, its read data
# reached the capture registers with about 11 ps of hold slack at SS, and in
# one build repair gave all 64 bits of three lanes a delay cell. A BUFx4
# ahead of the leaf clocks it about 25 ps later at SS and 16 ps at FF, where
# its inputs had at least 43 ps.
foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  set lane [lane_of $inst]
  set root [$block findInst clock_trunk_lane_$lane]
  if {$root eq "NULL"} {
    error "no register root clock_trunk_lane_$lane for [$inst getName]"
  }
  set pin_box [$iterm getBBox]
  set sram_x_dbu [$pin_box xMin]
  set sram_y_dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] clock_sram_$lane]
  $buffer setLocation [expr {$sram_x_dbu - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 2.0]}] $sram_y_dbu
  $buffer setPlacementStatus PLACED
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clock_sram_delay_$lane]
  $delay setLocation [expr {$sram_x_dbu - [[$buffer getMaster] getWidth] - [[$delay getMaster] getWidth] - [ord::microns_to_dbu 2.0]}] $sram_y_dbu
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block clock_sram_delay_${lane}_net]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect [[$root findITerm A] getNet]
  [$delay findITerm Y] connect $delay_net
  set net [odb::dbNet_create $block clock_sram_${lane}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $delay_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "[$inst getName]: clock from the input of [$root getName]"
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

# The lane and root of a clock net: its buffers and clock gates are followed
# up to a root's net.
proc root_of {net} {
  while {$net ne "NULL"} {
    if {[regexp {^(?:clock|ring)_trunk_(lane|north|gate|adc)_([0-7])_net$} [$net getName] -> side lane]} {
      return "$lane $side"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Mean slow-corner latency in ps of each lane's clock pins, by lane and
# side: the tile's pin, and the registers under each of the lane's roots,
# from one timing update. Registers under no root (the top's own ring and
# reset registers) are left out.
proc lane_latencies {clock} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set name [get_full_name $pin]
    if {[regexp {^lanes\[([0-7])\]\.tile/} $name -> lane]} {
      set key "$lane tile"
    } else {
      if {![dict exists $::clock_roots $name]} {
        dict set ::clock_roots $name [root_of [[sta::sta_to_db_pin $pin] getNet]]
      }
      set key [dict get $::clock_roots $name]
      if {$key eq ""} {
        continue
      }
    }
    dict lappend sums $key [dict get $corners slow]
  }
  set means [dict create]
  dict for {key values} $sums {
    dict set means $key [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Tile minus register latency in ps, keyed by lane and register root, with
# the tile's own tree. The ADC registers' target lies the advance ahead of
# the tile's.
proc lane_differences {clock internal} {
  global clock_adc_advance
  estimate_parasitics -placement
  set means [lane_latencies $clock]
  set differences [dict create]
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $means "$lane tile"]} {
      error "no tile clock pin of $clock in lane $lane"
    }
    foreach side {lane north gate adc} {
      if {[dict exists $means "$lane $side"]} {
        set target [expr {[dict get $means "$lane tile"] + $internal}]
        if {$side eq "adc"} {
          set target [expr {$target - $clock_adc_advance}]
        }
        dict set differences "$lane $side" [expr {$target - [dict get $means "$lane $side"]}]
      }
    }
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

proc format_differences {differences} {
  set text {}
  dict for {key difference} $differences {
    lappend text "[join $key /] [format %.1f $difference]"
  }
  return [join $text ", "]
}

# Registers later than the tile by more than half a step delay the tile's
# tap, and every root whose registers are earlier than the tile by more than
# a step gets a buffer, in rounds until neither holds.
proc balance_lanes {clock prefix} {
  global block clock_delay_buffer clock_delay_trims clock_balance_allowance
  set internal [expr {[tile_internal_latency $clock] + [dict get $clock_balance_allowance $clock]}]
  set differences [lane_differences $clock $internal]
  puts [format "balance %s: tile's own tree with the allowance %.1f ps, tile minus registers in ps: %s" $clock $internal \
    [format_differences $differences]]

  # whole buffers
  # about one BUFx4 driving another buffer at the slow corner
  set step 35.0
  set counts [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set added {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set late 0
      foreach side {lane north gate adc} {
        if {[dict exists $differences "$lane $side"] && [dict get $differences "$lane $side"] < -$step / 2.0} {
          set late 1
        }
      }
      if {$late} {
        set load [[$block findInst ${prefix}_tap_$lane] findITerm A]
        insert_delay ${prefix}_delay_${lane}_tap_$round $clock_delay_buffer $load
        dict incr counts "$lane tap"
        lappend added "$lane tap"
        continue
      }
      foreach side {lane north gate adc} {
        if {![dict exists $differences "$lane $side"] || [dict get $differences "$lane $side"] <= $step} {
          continue
        }
        set load [[$block findInst ${prefix}_${side}_$lane] findITerm A]
        insert_delay ${prefix}_delay_${lane}_${side}_$round $clock_delay_buffer $load
        dict incr counts "$lane $side"
        lappend added "$lane $side"
      }
    }
    if {[llength $added] == 0} {
      break
    }
    set before $differences
    set differences [lane_differences $clock $internal]
    foreach key $added {
      lassign $key lane side
      if {$side ne "tap" && abs([dict get $differences $key]) >= abs([dict get $before $key])} {
        error "a delay buffer at $key of $clock made the difference no smaller"
      }
    }
  }

  # one trimmed buffer
  # Each root with earlier registers takes one more buffer, and every size
  # in the list is tried on all of them at once. A root keeps the size with
  # the smallest difference, or drops the buffer if none beats the
  # difference without it.
  set trims [dict create]
  dict for {key difference} $differences {
    if {$difference > 0} {
      lassign $key lane side
      set load [[$block findInst ${prefix}_${side}_$lane] findITerm A]
      dict set trims $key [insert_delay ${prefix}_trim_${lane}_$side [lindex $clock_delay_trims 0] $load]
    }
  }
  set best [dict map {key difference} $differences {list {} $difference}]
  foreach master_name $clock_delay_trims {
    dict for {key trim} $trims {
      $trim swapMaster [[ord::get_db] findMaster $master_name]
    }
    set trimmed [lane_differences $clock $internal]
    dict for {key trim} $trims {
      if {abs([dict get $trimmed $key]) < abs([lindex [dict get $best $key] 1])} {
        dict set best $key [list $master_name [dict get $trimmed $key]]
      }
    }
  }
  dict for {key trim} $trims {
    set master_name [lindex [dict get $best $key] 0]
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
  puts [format "balance %s: %s buffers; tile minus registers in ps: %s" $clock \
    [expr {[llength [dict values $counts]] ? [tcl::mathop::+ {*}[dict values $counts]] : 0}] \
    [format_differences $differences]]
}

set clock_roots [dict create]
balance_lanes clk clock_trunk
balance_lanes ring_clk ring_trunk
detailed_placement

# The port budgets count from the mean clock arrival, which the SDC measures
# when it is read, so it is read again once the wires are estimated.
estimate_parasitics -placement
read_constraints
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
