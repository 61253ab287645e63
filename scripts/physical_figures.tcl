# TILE_DB=... TOP_DB=... openroad -no_init -exit scripts/physical_figures.tcl
# Holds the routed databases of the tile and the top to the requirement's
# physical figures.

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set tile_db [setting TILE_DB $project_dir/build/cdr_lane/final.odb]
set top_db [setting TOP_DB $project_dir/build/alkaid_cdr/final.odb]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "physical figures: $failures failed"
    exit 1
  }
  puts "physical figures: all passed"
  exit 0
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc percent {part whole} {
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

# databases
set blocks {}
foreach {level path} [list cdr_lane $tile_db alkaid_cdr $top_db] {
  if {![file readable $path]} {
    result "database $level" 0 "$path missing"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    result "database $level" 0 "$path not read: $message"
    continue
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    result "database $level" 0 "$path holds [$block getName]"
    continue
  }
  dict set blocks $level $block
}
if {[dict size $blocks] != 2} {
  finish
}

# cell classes
# Standard cells are every placed instance of a core master except the
# physical-only ones: well taps, fillers and decaps (CORE SPACER in the kit),
# antenna cells and end caps. Tie cells count. Macros (the tiles and SRAMs in
# the top) are not standard cells.
proc cell_figures {block} {
  set figures {cells 0 slvt 0 cell_area 0.0 taps 0 tap_area 0.0 macros {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      dict lappend figures macros $inst
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL}} {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[string match *_SL [$master getName]]} {
        dict incr figures slvt
      }
    }
  }
  return $figures
}

# Signal nets with two or more connections and no wire.
proc unrouted_nets {block} {
  set count 0
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr total
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return [list $count $total]
}

dict for {level block} $blocks {
  dict set figures $level [cell_figures $block]
  lassign [unrouted_nets $block] unrouted total
  result "routing $level" [expr {$total > 0 && $unrouted == 0}] "$unrouted of $total signal nets without wires"
}

# SLVT share
# Requirement: SLVT at most 28% of the standard cells, at each level.
set slvt_limit 0.28
set tile [dict get $figures cdr_lane]
set top [dict get $figures alkaid_cdr]
foreach level {cdr_lane alkaid_cdr} {
  dict with figures $level {
    result "slvt $level" [expr {$cells > 0 && $slvt <= $slvt_limit * $cells}] \
      "[percent $slvt $cells] ($slvt of $cells standard cells end in _SL), limit [percent $slvt_limit 1]"
  }
}
set tile_copies [llength [lsearch -all -inline [lmap inst [dict get $top macros] {[$inst getMaster] getName}] cdr_lane]]
set macro_cells [expr {$tile_copies * [dict get $tile cells] + [dict get $top cells]}]
set macro_slvt [expr {$tile_copies * [dict get $tile slvt] + [dict get $top slvt]}]
result "slvt macro" [expr {$macro_cells > 0 && $macro_slvt <= $slvt_limit * $macro_cells}] \
  "[percent $macro_slvt $macro_cells] ($macro_slvt of $macro_cells, $tile_copies tiles and the top)"

# tile utilization
# The requirement gives the routed tile 58% (standard cells and taps over
# the core). Within two points either way is taken as met: above 60% the
# tile is denser than its core was sized for, below 56% the eight tiles
# waste die area.
set block [dict get $blocks cdr_lane]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
dict with tile {
  set utilization [expr {($cell_area + $tap_area) / $core_area}]
  result "utilization cdr_lane" [expr {$utilization >= 0.56 && $utilization <= 0.60}] \
    [format "%.1f%% (%.1f um2 of cells and %.1f um2 of taps over a %.1f um2 core), required 58%%, met within 56%% to 60%%" \
      [expr {100.0 * $utilization}] $cell_area $tap_area $core_area]
}

# tile row
# The top's eight tiles lie in one row. Every plain channel, between two
# tiles and between an end tile and the die edge, is at most 10 um wide.
set channel_limit 10.0
set block [dict get $blocks alkaid_cdr]
set die [$block getDieArea]
set boxes {}
foreach inst [dict get $top macros] {
  if {[[$inst getMaster] getName] eq "cdr_lane"} {
    set box [$inst getBBox]
    lappend boxes [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]] [$inst getName]]
  }
}
set boxes [lsort -real -index 0 $boxes]
set rows [lsort -unique -real [lmap box $boxes {lindex $box 1}]]
result "tile row" [expr {[llength $boxes] == 8 && [llength $rows] == 1}] \
  "[llength $boxes] tiles, bottom edges at [join [lmap y $rows {format %.3f $y}] {, }] um"
if {[llength $boxes] > 0} {
  set edges [list [um $block [$die xMin]]]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges [um $block [$die xMax]]
  set channels {}
  foreach {from to} $edges {
    lappend channels [expr {$to - $from}]
  }
  set inner [lrange $channels 1 end-1]
  set ok [expr {[tcl::mathfunc::max {*}$channels] <= $channel_limit + 1e-6 && [tcl::mathfunc::min {*}$channels] >= 0.0}]
  result "channels" $ok [format "west end %.3f um, between tiles %s um, east end %.3f um, limit %.0f um" \
    [lindex $channels 0] [join [lmap width $inner {format %.3f $width}] { }] [lindex $channels end] $channel_limit]
}

# die aspect
# The die is a 7:1 rectangle with its height rounded to whole rows, so the
# height is within half a row of the width over 7.
set row_height 0.27
set width [um $block [$die dx]]
set height [um $block [$die dy]]
result "aspect alkaid_cdr" [expr {abs($height - $width / 7.0) <= $row_height / 2.0 + 1e-6}] \
  [format "die %.3f x %.3f um, %.3f:1, required 7:1 with the height in whole rows" $width $height [expr {$width / $height}]]

finish
