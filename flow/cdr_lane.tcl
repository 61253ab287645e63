# Floorplan, grid, scan and placement settings of cdr_lane, sourced by every
# stage after the database is read.

# outline
# Derived from the first routed tile, which held 4,862 um2 of cells (without
# fill and taps) and 36.5 um2 of taps. At the specification's 58% that needs
# a core of 8,446 um2.
#
# The shape follows from the top, whose 7:1 die holds the eight tiles in
# one row over a 49.68 um south strip and under a north strip of about
# 12 um. A tile of width W then gives a die 8 W + 89.4 um long and leaves
# 1.143 W - 51 um of height for the tile. Solving for the core area gives a
# die 113.1 um wide and 78.3 um high. On whole steps of the top's
# 0.432 x 2.16 um placement grid, with a 1.08 um pin margin on every side,
# the die is 113.184 x 77.76 um and the core 111.024 x 75.6 um (8,393 um2,
# so 58.3% at the first routed tile's area). The outline is held for the
# SoC since RTL freeze. The smaller cells allowed later take the routed
# tile to about 48% of it.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set core_margin 1.08
set die_width 113.184
set die_height 77.76
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set utilization_target 0.58

# macros
# The tile has none. The settings stand for the floorplan check.
set macro_halo 2.0
set macro_orientations {R0 MY}

# routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set max_clock_layer M5

# pins
# The slots lie west to east in word order, so ADC sample k enters in the
# k-th eighth of the south edge and symbol k leaves in the k-th eighth of the
# north edge. The ring runs west to east low on the side edges, next to the
# top's ring nodes in its south strip. Chains 0 to 2 cover the west, middle
# and east thirds of the tile, and their ports sit at the middle of their
# third.
set pin_vertical_layer M5
set pin_horizontal_layer M4
set pin_length 0.48
set pin_spacing 0.096
set eighth [expr {$die_width / 8.0}]
set third [expr {$die_width / 3.0}]
set middle [expr {$die_width / 2.0}]

# clocks and test ports
# Rows are placed in this order, and a later pin moves off the tracks that
# an earlier one took. clk is at the middle of the south edge and ring_clk
# beside it.
set pin_rows {}
lappend pin_rows [list south {clk} $middle $middle]
lappend pin_rows [list south {ring_clk} [expr {$middle + 0.96}] [expr {$middle + 0.96}]]
lappend pin_rows [list south {rst_n test_mode scan_en} [expr {$middle - 3.36}] [expr {$middle - 0.48}]]
for {set chain 0} {$chain < 3} {incr chain} {
  set x [expr {($chain + 0.5) * $third + ($chain == 1 ? 1.92 : 0.0)}]
  lappend pin_rows [list south "scan_in\[$chain\]" $x $x]
  lappend pin_rows [list north "scan_out\[$chain\]" $x $x]
}
lappend pin_rows [list south {scan_in[3]} 2.0 2.0]
lappend pin_rows [list north {scan_out[3]} [expr {$die_width - 2.0}] [expr {$die_width - 2.0}]]

# samples and symbols
for {set sample 0} {$sample < 8} {incr sample} {
  set bits {}
  set symbol {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend bits "adc_data\[[expr {6 * $sample + $bit}]\]"
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend symbol "sym_data\[[expr {2 * $sample + $bit}]\]"
  }
  lappend pin_rows [list south $bits [expr {$sample * $eighth}] [expr {($sample + 1) * $eighth}]]
  lappend pin_rows [list north $symbol [expr {$sample * $eighth}] [expr {($sample + 1) * $eighth}]]
}
lappend pin_rows [list north {sym_count[0] sym_count[1] sym_count[2] sym_count[3]} \
  [expr {$middle - 1.5}] [expr {$middle + 1.5}]]

# ring
set ring_fields {valid write taken}
foreach {field width} {hops 6 addr 4 data 16} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ring_fields "$field\[$bit\]"
  }
}
set ring_in {ring_rst_n}
set ring_out {}
foreach field $ring_fields {
  lappend ring_in ring_in_$field
  lappend ring_out ring_out_$field
}
lappend pin_rows [list west $ring_in 3.0 20.0]
lappend pin_rows [list east $ring_out 3.0 20.0]

# power grid
# M1 and M2 rails follow the rows. Vertical M5 straps carry the supplies
# and are the tile's VDD and VSS pins, which the top's horizontal M6 straps
# cross anywhere along the tile.
#
# Strap pitch: report_power on the placed tile, vectorless at the default
# input activity, gives 133 mW at the slow corner, 20 uA/um2 over the core.
# A VDD rail feeds half a row on either side, 11 uA per um of rail, and the
# M1 and M2 rails in parallel have 28 ohm/um. Fed from straps P apart, the
# rail drops j R P^2 / 8: 4.5 mV at P = 10.8 um, most of the tile's 1%
# (6.3 mV) share of the drop, and 1.1 mV at P = 5.4 um. analyze_power_grid
# with the straps as sources agreed: 5.0 and 1.7 mV on average. At 5.4 um
# the straps take about 7% of the M5 tracks.
#
# The worst spot read about 40 mV at either pitch, in the detector's adder
# rows, where vectorless activity runs high through the XOR trees. Sign-off
# measures the drop with the workload's activity.
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.0

# scan
# Chains 0 to 2 take the clk flops in three groups of equal count from west
# to east, chain 3 takes the ring_clk flops. Each chain snakes through
# columns about 3.5 um wide, from the south to the north edge.
set scan_chains {
  {0 clk 0 3}
  {1 clk 1 3}
  {2 clk 2 3}
  {3 ring_clk 0 1}
}
set scan_column_width 3.5

# slot regions
# Data flows from the south edge to the north edge. The eight interpolator
# slots, half of the tile's area, are held side by side in word order in a
# band above the input registers. The rest is placed freely around them:
# the input registers settle along the south edge, the FFE above the slots,
# and the slicer and detector along the north edge next to the symbol pins.
# The phase accumulator and loop filter settle on the slots' north side,
# between the detector that feeds them and the slots that take their phases.
#
# Each slot needs about 300 um2 when routed, so a region of 11.664 x 45.36 um
# holds it at 57%. Regions are fences for other cells, so 1.62 um channels
# between them carry the interpolator's own window logic and repair buffers,
# and the centre channel takes the rest, 6.4 um.
set slot_width 11.664
set slot_channel 1.62
set slot_south 4.32
set slot_north 49.68
set unit_regions {}
for {set slot 0} {$slot < 8} {incr slot} {
  set step [expr {$slot_width + $slot_channel}]
  if {$slot < 4} {
    set west [expr {[lindex $core_box 0] + 0.81 + $slot * $step}]
  } else {
    set west [expr {[lindex $core_box 2] - 0.81 - (7 - $slot) * $step - $slot_width}]
  }
  lappend unit_regions [list slot$slot [list "interpolate/slot\\\[$slot\\\].*"] \
    [list $west $slot_south [expr {$west + $slot_width}] $slot_north]]
}

# clock tree
# About 2,400 clk flops in clusters of up to 20 within 30 um. With M5 wires
# and BUFx12 at the root, the tree's insertion stays near the 250 ps share
# of the tile in the specification's clock budget.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set hold_margin 10

# routing
# Pin access on ASAP7 uses M2 around every cell, so global routing leaves
# half of its tracks to the detailed router, and a fifth above.
set route_adjustments {M2 0.5 M3 0.2 M4 0.2 M5 0.2}

# fill
# Each gap takes fill of its neighbours' implant, so both flavours are given.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# placement
set port_buffer_cell BUFx2_ASAP7_75t_L

# Slew is repaired 10% inside the Liberty limit, because extraction found
# the scan enable's leaves up to 9 ps over the 320 ps limit at SS where the
# global-route estimate had them inside it.
set slew_margin 10
set place_density 0.66
set dont_use_cells {DFFHQx4* SDF* ICG*}
