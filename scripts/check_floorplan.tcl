# PROJECT_DIR=... DESIGN=... DATABASE=PLACED.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Holds a placed database and the flow's settings to the floorplan and scan
# targets.

set project_dir $::env(PROJECT_DIR)
set design $::env(DESIGN)
read_db $::env(DATABASE)
source $project_dir/flow/$design.tcl
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_ok [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}]
lassign $core_box core_x0 core_y0 core_x1 core_y1
foreach {expected actual} [list $core_x0 [um [$core xMin]] $core_y0 [um [$core yMin]] \
  $core_x1 [um [$core xMax]] $core_y1 [um [$core yMax]]] {
  if {abs($expected - $actual) > 0.3} {
    set outline_ok 0
  }
}
result outline $outline_ok [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# utilization
# Placed cells and taps over the core may not exceed the routed target,
# since the tree and repair still add area.
set cell_area 0.0
set macros {}
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
result utilization [expr {$utilization <= $utilization_target && $unplaced == 0}] \
  [format "%.1f%% of the core, target %.0f%% when routed, %d cells unplaced" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] $unplaced]

# keep-outs
# Cells stay inside the core, clear of the pin margin, and out of every
# macro's halo.
set in_halo 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr in_halo
    }
  }
}
result keep-outs [expr {$outside == 0 && $in_halo == 0}] \
  "$outside cells outside the core, $in_halo cells in macro halos"

# macro orientation
set wrong {}
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
result macro-orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, allowed $macro_orientations [join $wrong {, }]"

# pin sides
# Every port is in the pin plan, on its edge and layer, within its stretch of
# the edge, and in the plan's order along it.
set planned {}
set misplaced {}
foreach row $pin_rows {
  lassign $row edge names from to
  set layer [expr {$edge in {south north} ? $pin_vertical_layer : $pin_horizontal_layer}]
  set previous -1e9
  foreach name $names {
    lappend planned $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend misplaced "$name missing"
      continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    set side [dict get [list \
      south [expr {[$shape yMin] == [$die yMin]}] \
      north [expr {[$shape yMax] == [$die yMax]}] \
      west [expr {[$shape xMin] == [$die xMin]}] \
      east [expr {[$shape xMax] == [$die xMax]}]] $edge]
    set along [expr {$edge in {south north} ? $x : $y}]
    if {!$side || [[$shape getTechLayer] getName] ne $layer ||
        $along < $from - 1.0 || $along > $to + 1.0 || $along <= $previous} {
      lappend misplaced [format "%s at (%.3f, %.3f) on %s" $name $x $y [[$shape getTechLayer] getName]]
    }
    set previous $along
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
    lappend misplaced "[$bterm getName] not in the plan"
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $planned] pins planned [join [lrange $misplaced 0 9] {, }]"

# routing layers
# Signal pins, supply shapes and any wiring stay at or below the top layer
# that the sign-off limits give, and the flow's setting agrees with it.
set limits [open $project_dir/signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set top_level [[[ord::get_db] getTech] findLayer $limit_layer]
set top_level [$top_level getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set layer [[$shape getBlockVia] getTopLayer]
        if {$layer eq "NULL"} {
          set layer [[$shape getTechVia] getTopLayer]
        }
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above "supply [$net getName] on [$layer getName]"
      }
    }
  }
}
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend above "no $name pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_pins [[$shape getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result routing-layers [expr {[llength $above] == 0 && $max_routing_layer eq $limit_layer && $supply_pins eq $strap_layer}] \
  "flow M$top_level top $max_routing_layer, limit $limit_layer, supply pins on $supply_pins [join [lsort -unique [lrange $above 0 5]] {, }]"

# scan chains
# Each chain runs from scan_in[c] to scan_out[c], through buffers and
# inverters only between flops, every flop on the chain's clock. Every flop
# is on exactly one chain: a scan flop by SI, with SE on scan_en, and a
# reset flop by a scan gate on D whose other input is scan_en. A second stage
# that the scan stage marked sits right behind its own first stage, and one
# without SI takes the chain through its D.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]

proc on_scan_enable {net} {
  global scan_enable
  while {$net ne $scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc gated_flop {gate} {
  set flop ""
  set enabled 0
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[string match DFF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          set flop [$load getInst]
        }
      }
    } elseif {[$iterm isInputSignal] && [on_scan_enable [$iterm getNet]]} {
      set enabled 1
    }
  }
  return [expr {$enabled ? $flop : ""}]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DFF* $master]} {
        if {$pin eq "D" && [odb::dbStringProperty_find $inst scan_leader] ne "NULL"} {
          lappend found $inst
        }
      } elseif {![string match SDF* $master] && [set flop [gated_flop $inst]] ne ""} {
        lappend found $flop
      }
    }
  }
  return $found
}

set flops 0
set bad_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[string match SDF* $master] && ![on_scan_enable [[$inst findITerm SE] getNet]]} {
    incr bad_enable
  }
}

set stitched [dict create]
set chain_faults {}
foreach chain $scan_chains {
  lassign $chain index clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index breaks after [expr {$last eq {} ? {scan_in} : $last}] ([llength $loads] successors)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends on [$load getName]"
      }
      break
    }
    set flop $load
    if {[dict exists $stitched [$flop getName]]} {
      lappend chain_faults "chain $index meets [$flop getName] a second time"
      break
    }
    dict set stitched [$flop getName] $last
    set last [$flop getName]
    incr length
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne $clock} {
      lappend chain_faults "chain $index: $last on $root"
    }
    set net [[$flop findITerm QN] getNet]
  }
  puts "     chain $index on $clock: $length flops"
}

# second stages
set misplaced_stages 0
foreach inst [$block getInsts] {
  set leader [odb::dbStringProperty_find $inst scan_leader]
  if {$leader ne "NULL" && (![dict exists $stitched [$inst getName]] ||
      [dict get $stitched [$inst getName]] ne [$leader getValue])} {
    incr misplaced_stages
    lappend chain_faults "[$inst getName] not right behind [$leader getValue]"
  }
}

set plain [expr {$flops - [dict size $stitched]}]
result scan-chains [expr {[llength $chain_faults] == 0 && $plain == 0 && $bad_enable == 0}] \
  "$flops flops, $plain plain or off every chain, $misplaced_stages second stages not behind their first, $bad_enable SE pins not on scan_en [join [lrange $chain_faults 0 5] {, }]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
