# DATABASE=PLACED.odb FAULTY=BAD.odb openroad -no_init -exit tests/cases/check_floorplan_bad_plain.tcl
# Writes a copy of a placed cdr_lane with one flop left plain: a scan flop in
# the middle of the name order is taken off its chain, its neighbours on the
# chain are joined, and it goes back to the plain flop of its size. Every
# chain stays whole, so the floorplan check can find the fault only by the
# plain flop.
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

# a scan flop between two scan flops, with no buffer on either side
proc scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] ||
      [odb::dbStringProperty_find $inst scan_leader] ne "NULL"} {
    continue
  }
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$scan_input ne "NULL" && [driver_pin $scan_input] eq "QN" && [llength [scan_load $output]] == 1} {
    lappend candidates [$inst getName]
  }
}
if {![llength $candidates]} {
  error "no scan flop between two scan flops"
}
set name [lindex [lsort $candidates] [expr {[llength $candidates] / 2}]]
set victim [$block findInst $name]

# join its neighbours
set previous [[$victim findITerm SI] getNet]
set next [lindex [scan_load [[$victim findITerm QN] getNet]] 0]
$next disconnect
$next connect $previous

# back to a plain flop in place
regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$victim getMaster] getName] -> drive flavour
set connections {}
foreach pin {D CLK QN} {
  lappend connections $pin [[$victim findITerm $pin] getNet]
}
set location [$victim getLocation]
set orient [$victim getOrient]
odb::dbInst_destroy $victim
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavour] $name]
foreach {pin net} $connections {
  [$plain findITerm $pin] connect $net
}
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
global_connect
puts "plain flop: $name"

write_db $::env(FAULTY)
