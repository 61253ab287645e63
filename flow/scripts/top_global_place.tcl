source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]
read_sdc $project_dir/constraints/${design}_func.sdc
set_dont_use $dont_use_cells

# port buffers
# Every port of the macro that switches gets its own buffer next to the pin,
# so that the SoC sees one known load and driver. The clocks get theirs from
# the tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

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
# Chains 0 to 2 take the top's clk flops and chain 3 its ring_clk flops. The
# RTL runs every chain from scan_in through tile 0 to tile 7 and on to
# scan_out, so each lane's own flops are stitched into the link that enters
# that lane's tile. Every segment then stays within its lane.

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

# scan flops by lane and clock
# A flop belongs to the lane whose tile and channel span its x position.
set chain_flops [dict create]
set clock_chains {clk {0 1 2} ring_clk {3}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_chains $root]} {
    error "[$inst getName]: clock traced to '$root'"
  }
  lassign [inst_center $inst] x y
  set lane [expr {int(floor(([ord::dbu_to_microns $x] - $end_channel + $channel / 2) / $lane_pitch))}]
  set lane [expr {min(7, max(0, $lane))}]
  dict lappend chain_flops "$root $lane" [list $x $inst]
}

# tiles by lane
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    regexp {lanes\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set tiles $lane $inst
  }
}

# stitching
# Within a lane the chain runs nearest neighbour first from the link's
# source. The clk flops of a lane are split west to east among chains 0 to 2.
set stitched 0
for {set lane 0} {$lane < 8} {incr lane} {
  set tile [dict get $tiles $lane]
  dict for {root chains} $clock_chains {
    set flops {}
    if {[dict exists $chain_flops "$root $lane"]} {
      set flops [lsort -integer -index 0 [dict get $chain_flops "$root $lane"]]
    }
    set share [expr {int(ceil([llength $flops] / double([llength $chains])))}]
    set first 0
    foreach chain $chains {
      set group [lrange $flops $first [expr {$first + $share - 1}]]
      incr first $share
      set tile_input [$tile findITerm "scan_in\[$chain\]"]
      set link [$tile_input getNet]
      if {![llength $group]} {
        continue
      }
      set source [$link getBTerms]
      if {[llength $source]} {
        lassign [[lindex $source 0] getFirstPinLocation] found at_x at_y
      } else {
        foreach iterm [$link getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [iterm_center $iterm] at_x at_y
          }
        }
      }
      set remaining {}
      foreach entry $group {
        lappend remaining [lindex $entry 1]
      }
      set order {}
      while {[llength $remaining]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $remaining {
          lassign [inst_center $inst] x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $remaining $best]
        lappend order $inst
        set remaining [lreplace $remaining $best $best]
        lassign [inst_center $inst] at_x at_y
      }
      $tile_input disconnect
      foreach inst $order {
        [$inst findITerm SI] connect $link
        set output [$inst findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
          set link [odb::dbNet_create $block "scan_chain${chain}_lane${lane}_[incr stitched]"]
          $output connect $link
        } else {
          incr stitched
        }
      }
      $tile_input connect $link
      puts [format "chain %d lane %d: %d flops, %s to %s" $chain $lane [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
}

# every scan flop on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}
puts "scan chains: $stitched flops stitched"

write_db $::env(STAGE_OUTPUT)
