source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]

# constraints
# A name in the SDC that matches nothing stops the run.
sta::redirect_string_begin
read_sdc $project_dir/constraints/${design}_func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "the SDC names objects that the design does not have"
}

# scan_en is left free, so that shift paths get hold repair later
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer

# port buffers
# Every port that switches gets its own buffer next to the pin, so that the
# level above sees one known load and driver. The top buffers its ports
# before it stitches its chains, the tile here.
if {[info exists port_buffer_cell]} {
  buffer_ports -buffer_cell $port_buffer_cell
}

# tie cells
# Constants that cross into the kept modules (the eight interpolator slots
# share one) leave a tie cell with a hundred loads across the tile. Each
# load gets a tie of its own next to it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 $tie
}

# electrical repair and legalization
# The chains were stitched in the global placement session, whose timer
# can't follow those edits, so repair starts from a fresh read.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# checks
# An endpoint without a constraint or a cell without a supply stops the run.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "check_setup found problems in the constraints"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# cell mix and utilization
# Utilization counts cells and taps over the core, as sign-off does.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "placed: %d cells, %.1f um2, %d SLVT (%.1f%%), taps %.1f um2, utilization %.1f%%" \
  $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}] $tap_area \
  [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

write_def [file rootname $::env(STAGE_OUTPUT)].def
write_db $::env(STAGE_OUTPUT)
