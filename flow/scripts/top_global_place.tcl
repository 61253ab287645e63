source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]
read_sdc $project_dir/constraints/${design}_func.sdc
set_dont_use $dont_use_cells

# port buffers
# Every port of the macro that switches gets its own buffer next to the pin,
# so that the SoC sees one known load and driver. The clocks get theirs from
# the tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The ADC inputs' budget starts at the mean clock arrival, while each ADC
# register's own clock comes later than the mean and carries the late
# derate, so every ADC input needs 45 to 95 ps of hold delay at the fast
# corner. Their port buffers are therefore delay cells, which give about
# 30 ps of it without another cell, and hold repair adds what remains.
set adc_buffer_master [[ord::get_db] findMaster $adc_port_buffer_cell]
set adc_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match adc_data* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $adc_buffer_master
      incr adc_buffers
    }
  }
}
puts "ADC port buffers as $adc_port_buffer_cell: $adc_buffers"

# test_mode
# The case analysis that holds test_mode at 0 also keeps buffer_ports and
# repair off its net, which spans the die to every tile, so it is buffered
# and repaired here with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
set test_mode [$block findBTerm test_mode]
lassign [$test_mode getFirstPinLocation] found x y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$test_mode getNet] getName] \
  -buffer_name test_mode_input -net_name test_mode_buffered \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 1000}]]]
estimate_parasitics -placement
repair_design

# scan chains
# The RTL runs chain c from scan_in[c] through tiles 0 to 7 to scan_out[c].
# The tiles keep exactly those links, so that their scan pins match the RTL,
# and the top's own flops go between tile 7's scan_out[c] and the port. The
# clk flops are split by height into three groups of equal count for chains
# 0 to 2, and chain 3 takes the ring_clk flops. Both ends of a chain lie at
# the east end of the die, so each chain runs west through its flops above
# the middle of their height range and back east through those below, in
# columns 5 um wide that it crosses alternately up and down. A
# synchronizer's second stage follows its own first stage.
set column_width 5.0

# Follows a clock net back through clock gates to the clock port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half of a pass, in columns from west to east or back, each crossed in the
# other direction from the last.
proc pass_order {flops westward} {
  global column_width
  set step [ord::microns_to_dbu $column_width]
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set column [expr {$westward ? -($x / $step) : $x / $step}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc loop_order {flops} {
  set ys [lmap flop $flops {lindex [inst_center $flop] 1}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set upper {}
  set lower {}
  foreach flop $flops y $ys {
    if {$y > $middle} {
      lappend upper $flop
    } else {
      lappend lower $flop
    }
  }
  return [concat [pass_order $upper 1] [pass_order $lower 0]]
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

# flops by clock
set flops {clk {} ring_clk {}}
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName]: clock traced to '$root'"
  }
  if {[odb::dbStringProperty_find $inst scan_leader] eq "NULL"} {
    dict lappend flops $root [list [lindex [inst_center $inst] 1] $inst]
  }
}
set groups {}
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / 3}]
  set last [expr {($chain + 1) * [llength $clk_flops] / 3 - 1}]
  lappend groups $chain clk [lmap entry [lrange $clk_flops $first $last] {lindex $entry 1}]
}
lappend groups 3 ring_clk [lmap entry [dict get $flops ring_clk] {lindex $entry 1}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane" && [regexp {lanes\\?\[7\\?\]} [$inst getName]]} {
    set tile $inst
  }
}

# stitching
# The loads of tile 7's scan_out[c], the port's buffer, move to the end of
# the chain. A second stage takes its scan input from its own D, so that the
# first stage still drives one net. A reset flop's scan input is its NAND2
# scan gate, whose other input is scan_en.
set stitched 0
foreach {chain clock members} $groups {
  set net [[$tile findITerm "scan_out\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set ports [$net getBTerms]
  foreach load $loads {
    $load disconnect
  }
  foreach port $ports {
    $port disconnect
  }

  set order [with_followers [loop_order $members]]
  lassign [iterm_center [$tile findITerm "scan_out\[$chain\]"]] at_x at_y
  set wire 0
  set length 0
  foreach flop $order {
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
    lassign [inst_center $flop] x y
    set wire [expr {$wire + abs($x - $at_x) + abs($y - $at_y)}]
    set at_x $x
    set at_y $y
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$length"]
      $output connect $net
    }
  }
  foreach load $loads {
    $load connect $net
  }
  foreach port $ports {
    $port connect $net
  }
  incr stitched $length
  puts [format "scan: chain %d on %s, %d flops after tile 7, %s to %s, %.0f um between flops" \
    $chain $clock $length [[lindex $order 0] getName] [[lindex $order end] getName] [ord::dbu_to_microns $wire]]
}

if {$stitched != $flop_count} {
  error "$stitched of $flop_count flops stitched"
}

write_db $::env(STAGE_OUTPUT)
