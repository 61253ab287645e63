# Draws the placed top in STAGE_INPUT as a small PNG in STAGE_OUTPUT: tiles,
# SRAMs, pins, and the top's cells coloured by unit.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]
set image_file $::env(STAGE_OUTPUT)
set microns_per_pixel 0.5
set die [$block getDieArea]
set width [expr {int(ceil([ord::dbu_to_microns [$die dx]] / $microns_per_pixel))}]
set height [expr {int(ceil([ord::dbu_to_microns [$die dy]] / $microns_per_pixel))}]

set colours {
  background {255 255 255}
  core {235 235 235}
  cdr_lane {120 150 200}
  fakeram_256x64 {230 150 60}
  adc_register {200 40 40}
  capture {40 150 60}
  packer {140 60 170}
  node {20 150 160}
  other {90 90 90}
  pin {0 0 0}
}

# one byte string per row, three bytes a pixel
set blank [binary format c3 [dict get $colours background]]
set row [string repeat $blank $width]
set pixels [lrepeat $height $row]

# Fills a box given in database units with one colour.
proc fill_box {x0 y0 x1 y1 colour} {
  global pixels width height microns_per_pixel
  set scale [expr {1.0 / ([ord::microns_to_dbu 1.0] * $microns_per_pixel)}]
  set left [expr {max(0, int($x0 * $scale))}]
  set right [expr {min($width - 1, max($left, int($x1 * $scale) - 1))}]
  set bottom [expr {max(0, int($y0 * $scale))}]
  set top [expr {min($height - 1, max($bottom, int($y1 * $scale) - 1))}]
  set span [string repeat [binary format c3 $colour] [expr {$right - $left + 1}]]
  for {set y $bottom} {$y <= $top} {incr y} {
    set line [expr {$height - 1 - $y}]
    lset pixels $line [string replace [lindex $pixels $line] [expr {3 * $left}] [expr {3 * $right + 2}] $span]
  }
}

set core [$block getCoreArea]
fill_box [$core xMin] [$core yMin] [$core xMax] [$core yMax] [dict get $colours core]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set name [$inst getName]
  set unit other
  if {[dict exists $colours [$master getName]]} {
    set unit [$master getName]
  } else {
    foreach candidate {adc_register capture packer node} {
      if {[string match "*.$candidate/*" $name]} {
        set unit $candidate
      }
    }
  }
  set box [$inst getBBox]
  fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours $unit]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    fill_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $colours pin]
  }
}

# PNG: 8-bit RGB, each row with filter type 0
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw {}
foreach line $pixels {
  append raw \x00 $line
}
set file [open $image_file wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $file [png_chunk IEND {}]
close $file
puts "image $image_file: $width x $height pixels"
