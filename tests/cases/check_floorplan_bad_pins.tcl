# DATABASE=PLACED.odb FAULTY=BAD.odb openroad -no_init -exit tests/cases/check_floorplan_bad_pins.tcl
# Writes a copy of a placed cdr_lane with two faults that the floorplan check
# must find: ADC sample 1's first bit on the north edge, and chain 2 cut
# after its first flop.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set bterm [$block findBTerm {adc_data[6]}]
set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
place_pin -pin_name {adc_data[6]} -layer M5 -location [list $x [expr {$height - 0.24}]] \
  -pin_size {0.024 0.48} -force_to_die_boundary

# The port may reach the first flop through its input buffer.
set net [[$block findBTerm {scan_in[2]}] getNet]
while {![info exists first]} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set next [[$iterm getInst] findITerm Y]
    }
  }
  if {![info exists first]} {
    if {$next eq "NULL"} {
      error "scan_in\[2\] reaches no scan flop"
    }
    set net [$next getNet]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(FAULTY)
