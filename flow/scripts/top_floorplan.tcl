source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]

# tiles and SRAMs
# Each lane's tile and SRAM are found by master and lane index, so a change of
# instance names in the RTL stops the run instead of moving them silently.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {cdr_lane fakeram_256x64}} {
    continue
  }
  if {![regexp {lanes\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "[$inst getName]: no lane index in the name"
  }
  if {$master eq "cdr_lane"} {
    set x [lindex $tile_x $lane]
    set y $tile_y
    set orientation $tile_orientation
  } else {
    set x [lindex $sram_x $lane]
    set y $sram_y
    set orientation $sram_orientation
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s %-14s %8.3f %8.3f %s" [$inst getName] $master $x $y $orientation]
  incr placed
}
if {$placed != 16} {
  error "placed $placed of 16 macros"
}

# rows and taps
# The floorplan stage tapped full rows. Its taps go, the rows are cut 2 um
# short of every macro, and the short rows beside the macros are tapped anew
# so that each cell stays within the kit's 30 um of a tap.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    odb::dbInst_destroy $inst
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(STAGE_OUTPUT)
