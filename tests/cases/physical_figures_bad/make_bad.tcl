# TILE_DB=... TOP_DB=... OUT_DIR=... openroad -no_init -exit make_bad.tcl
# Writes faulty copies of the two routed databases, cdr_lane_bad.odb and
# alkaid_cdr_bad.odb, with a fault for every line of the physical figures.

file mkdir $::env(OUT_DIR)

# Every second LVT logic cell takes its SLVT twin, which has the same
# footprint.
proc swap_to_slvt {db block} {
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} {
      continue
    }
    if {[incr index] % 2} {
      continue
    }
    set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  return $swapped
}

proc cut_one_wire {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      return [$net getName]
    }
  }
  return "no net"
}

# tile
# The core is cut down until cells and taps fill 70% of it.
read_db $::env(TILE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [swap_to_slvt $db $block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set height [expr {round($area / 0.70 / [$core dx])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
set cut [cut_one_wire $block]
write_db $::env(OUT_DIR)/cdr_lane_bad.odb
puts "cdr_lane: $swapped cells swapped to SLVT, core height [expr {$height / 1000.0}] um, wire of $cut removed"

# top
# Tile 3 moves 5 um east, which widens the channel to its west and narrows
# the one to its east, tile 5 moves one placement step north, and the die
# grows 10.8 um taller.
set top [odb::dbDatabase_create]
odb::read_db $top $::env(TOP_DB)
set block [[$top getChip] getBlock]
set swapped [swap_to_slvt $top $block]
foreach {name dx dy} {{lanes\[3\].tile} 5000 0 {lanes\[5\].tile} 0 2160} {
  set tile [$block findInst $name]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 10800}]]
set cut [cut_one_wire $block]
odb::write_db $top $::env(OUT_DIR)/alkaid_cdr_bad.odb
puts "alkaid_cdr: $swapped cells swapped to SLVT, lanes\[3\].tile 5 um east, lanes\[5\].tile 2.16 um north, die 10.8 um taller, wire of $cut removed"
