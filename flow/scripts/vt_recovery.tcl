source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]

# Vt recovery
# After the binding algorithm of the reference paper on simultaneous
# scheduling and binding for low gate-oxide leakage (its section on the
# scheduling-binding algorithm): every fast part whose slack allows it is
# bound to its low-leakage twin, the critical path is timed again, and
# a replacement that makes it longer than the constraint is undone. Here the
# parts are SLVT cells and their twins the LVT cells of the same footprint.
# The routed wires stay as they are, so the stage only writes the list of
# swaps, which the final stage applies to the routed database. Extraction
# here would drop the router's patches from a database written afterwards.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The timer takes the extracted parasitics only through a SPEF.
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef $spef
report_parasitic_annotation

# A cell is a candidate when its slack exceeds the margin, which covers the
# step from extraction here to sign-off. Groups of 200 keep the number of
# timing updates small.
set vt_recovery_margin 20
set vt_recovery_group 200

# The worst slack may fall to the floor, 10 ps, or stays where it was if it
# started lower.
set start_slack [sta::worst_slack_cmd max]
set floor [expr {min($start_slack, 10e-12)}]
puts [format "worst setup slack before recovery: %.2f ps" [expr {$start_slack * 1e12}]]

# candidates, most slack first
set candidates {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {![string match *_SL $master]} {
    continue
  }
  incr slvt
  set twin [[ord::get_db] findMaster [string range $master 0 end-2]L]
  if {$twin eq "NULL"} {
    continue
  }
  # Clock buffers have no data slack, and the trees were balanced with
  # them as they are.
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    continue
  }
  set slack 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  if {$slack > $vt_recovery_margin} {
    lappend candidates [list $slack $inst $twin [$inst getMaster]]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "SLVT cells: $slvt of $cells, candidates with more than $vt_recovery_margin ps: [llength $candidates]"

proc swap {entries column} {
  foreach entry $entries {
    [lindex $entry 1] swapMaster [lindex $entry $column]
  }
}

# A group that breaks the floor is undone and tried again in halves, down to
# single cells.
proc bind_group {entries} {
  global floor
  if {[llength $entries] == 0} {
    return {}
  }
  swap $entries 2
  if {[sta::worst_slack_cmd max] >= $floor - 1e-15} {
    return $entries
  }
  swap $entries 3
  if {[llength $entries] == 1} {
    return {}
  }
  set half [expr {[llength $entries] / 2}]
  set kept [bind_group [lrange $entries 0 [expr {$half - 1}]]]
  return [concat $kept [bind_group [lrange $entries $half end]]]
}

set bound {}
for {set first 0} {$first < [llength $candidates]} {incr first $vt_recovery_group} {
  set group [lrange $candidates $first [expr {$first + $vt_recovery_group - 1}]]
  set bound [concat $bound [bind_group $group]]
}

set end_slack [sta::worst_slack_cmd max]
puts [format "worst setup slack after recovery: %.2f ps" [expr {$end_slack * 1e12}]]
puts [format "returned to LVT: %d cells, SLVT now %d of %d (%.1f%%)" [llength $bound] \
  [expr {$slvt - [llength $bound]}] $cells [expr {100.0 * ($slvt - [llength $bound]) / $cells}]]

set file [open $::env(STAGE_OUTPUT) w]
foreach entry $bound {
  puts $file [list [[lindex $entry 1] getName] [[lindex $entry 2] getName]]
}
close $file
