source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]

# synthesized size
# The outline in the settings is derived from this area. Logic cells leave
# out buffers and ties, as the sign-off size check does.
set cells 0
set logic_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {![regexp {^(BUF|TIE)} [$master getName]]} {
    incr logic_cells
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "synthesized: %d cells, %d logic cells, %.1f um2" $cells $logic_cells $cell_area]

# die, core, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# taps
# Every cell must lie within 30 um of a tap along its wells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# Pins sit on their layer's tracks (M5 x and M4 y: 0.012 + n * 0.048 um),
# at least pin_spacing from one another, and off the columns of the M5
# supply straps so that each can leave the edge on its own layer.
set used_tracks [dict create south {} north {} west {} east {}]

proc free_track {edge along} {
  global used_tracks pin_spacing core_margin strap_offset strap_pitch strap_width strap_spacing
  set track [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$track + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.048}]
    set clear 1
    foreach used [dict get $used_tracks $edge] {
      if {abs($candidate - $used) < $pin_spacing - 1e-6} {
        set clear 0
      }
    }
    if {$edge in {south north}} {
      set into_strap [expr {fmod($candidate - $core_margin - $strap_offset, $strap_pitch)}]
      if {$into_strap > -0.1 && $into_strap < 2 * $strap_width + $strap_spacing + 0.1} {
        set clear 0
      }
    }
    if {$clear} {
      dict lappend used_tracks $edge $candidate
      return $candidate
    }
  }
  error "no free track near $along um"
}

foreach row $pin_rows {
  lassign $row edge names from to
  set vertical [expr {$edge in {south north}}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$vertical} {
      set x [free_track $edge $along]
      set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
      place_pin -pin_name $name -layer $pin_vertical_layer -location [list $x $y] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    } else {
      set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
      set y [free_track $edge $along]
      place_pin -pin_name $name -layer $pin_horizontal_layer -location [list $x $y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
    incr index
  }
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "[$bterm getName] has no place in the pin plan"
  }
}

write_db $::env(STAGE_OUTPUT)
