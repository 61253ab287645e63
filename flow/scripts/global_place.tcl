source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]

read_sdc $project_dir/constraints/${design}_func.sdc

# scan_en is left free, so that shift paths get hold repair later
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer

# unit regions
# Each unit's cells are held inside its region, so that the floorplan
# follows the data flow. Other cells may share a region.
if {[info exists unit_regions]} {
  foreach entry $unit_regions {
    lassign $entry name patterns box
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      set inst_name [string map [list \\ {}] [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          $group addInst $inst
          incr members
        }
      }
    }
    puts "region $name: $members cells in $box"
  }
}

# global placement
# Buffers from synthesis go first, and repair puts back what placement needs.
remove_buffers
global_placement -density $place_density -timing_driven -routability_driven

# scan chains
# The flops of each clock are split by x into groups of equal count, one
# group a chain. A chain snakes through columns of its group from the south
# edge to the north edge, an odd number of columns, so that it starts near
# its scan_in and ends near its scan_out. A synchronizer's second stage is
# left out of the split and stitched right behind its first stage.
proc chain_order {flops columns} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x - $west) * $columns / ($east - $west))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set followers [dict create]
foreach inst [$block getInsts] {
  set leader [odb::dbStringProperty_find $inst scan_leader]
  if {$leader ne "NULL"} {
    dict set followers [$block findInst [$leader getValue]] $inst
  }
}

proc with_followers {flops} {
  global followers
  set order {}
  foreach flop $flops {
    lappend order $flop
    while {[dict exists $followers $flop]} {
      set flop [dict get $followers $flop]
      lappend order $flop
    }
  }
  return $order
}

set scan_flops [dict create]
foreach clock [all_clocks] {
  set flops {}
  foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
    set flop [sta::sta_to_db_inst $inst]
    if {[regexp {^(SDF|DFF)} [[$flop getMaster] getName]] &&
        [odb::dbStringProperty_find $flop scan_leader] eq "NULL"} {
      lappend flops [list [lindex [$flop getLocation] 0] $flop]
    }
  }
  dict set scan_flops [get_name $clock] [lsort -index 0 -integer $flops]
}

foreach chain $scan_chains {
  lassign $chain index clock group groups
  set flops [dict get $scan_flops $clock]
  set first [expr {$group * [llength $flops] / $groups}]
  set last [expr {($group + 1) * [llength $flops] / $groups - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] {
    lappend members [lindex $entry 1]
  }
  set xs {}
  foreach flop $members {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set columns [expr {max(1, int($width / $scan_column_width)) | 1}]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  # A second stage takes its scan input from its own D, so that the first
  # stage still drives one net. A reset flop's scan input is its NAND2
  # scan gate, whose other input is scan_en.
  set length 0
  foreach flop [with_followers [chain_order $members $columns]] {
    incr length
    set scan_input [$flop findITerm SI]
    if {[odb::dbStringProperty_find $flop scan_leader] ne "NULL"} {
      if {$scan_input ne "NULL"} {
        $scan_input connect [[$flop findITerm D] getNet]
      }
    } elseif {$scan_input ne "NULL"} {
      $scan_input connect $net
    } else {
      foreach iterm [[[$flop findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          [[$iterm getInst] findITerm B] connect $net
        }
      }
    }
    set net [output_net [$flop findITerm QN] "scan_chain${index}_$length"]
  }

  # scan_out is tied low in the RTL; the tie keeps its other loads
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        delete_instance [get_cells [[$iterm getInst] getName]]
      }
      delete_net [get_nets [$tied getName]]
    }
  }
  puts "scan: chain $index on $clock, $length flops in $columns columns"
}

write_db $::env(STAGE_OUTPUT)
