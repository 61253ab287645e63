# Floorplan, pin, grid, scan and placement settings of alkaid_cdr, sourced by
# every stage after the database is read. Sizes follow from the tile's and
# the SRAM's LEF, so a new tile abstract moves the die with it.

# macro and driver views
# The stage scripts read the standard cells. The top adds the SRAM, the
# tile's view of the same corner, and the RVT buffers that the SDC names as
# port drivers (they have no LEF, so nothing places them).
if {![info exists corner]} {
  set corner SS
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CDR_LANE_VIEWS)]} {
  set tile_views $::env(CDR_LANE_VIEWS)
} else {
  set tile_views $project_dir/build/cdr_lane/views
}
foreach library_corner [expr {[info exists corners] ? $corners : [list $corner]}] {
  set role [dict get {SS slow TT typical FF fast} $library_corner]
  set corner_flag [expr {[info exists corners] ? [list -corner $role] : {}}]
  read_liberty {*}$corner_flag $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$corner_flag $tile_views/cdr_lane_$role.lib
  read_liberty {*}$corner_flag [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${library_corner}_nldm_2*.lib*]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# grids
# Tiles and SRAMs go on the 0.054 um site grid and the 0.27 um rows, and on the
# 0.048 um M4 and M5 tracks so that their pins line up with the top's tracks:
# 0.432 um in x, 2.16 um in y.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set row_height 0.27
set macro_step_x 0.432
set macro_step_y 2.16

# macros
set tile_master [[ord::get_db] findMaster cdr_lane]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# die width
# Eight tiles in one row with plain channels of at most 10 um between them
# and at each end. On the 0.432 um step an end channel is 9.936 um, and the
# lane pitch is the tile width plus 10 um, rounded down to the step. With the
# 121.392 x 88.56 um tile:
#   lane pitch 131.328 um, so channels of 9.936 um between tiles too,
#   die width 9.936 + 7 * 131.328 + 121.392 + 9.936 = 1060.560 um.
set end_channel [snap_down 10.0 $macro_step_x]
set lane_pitch [snap_down [expr {$tile_width + 10.0}] $macro_step_x]
set channel [expr {$lane_pitch - $tile_width}]
set die_width [expr {2 * $end_channel + 7 * $lane_pitch + $tile_width}]

# die height
# The outline is a 7:1 rectangle, so the height is the width over 7 in whole
# rows: 151.47 um for this tile.
set die_height [expr {round($die_width / 7.0 / $row_height) * $row_height}]
set core_margin 2.16
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# south strip
# Each lane's SRAM sits on the core's south edge, so the strip is the SRAM's
# 42 um plus 2 um of keep-out and a few rows for the cells that drive the
# tile's south pins, rounded up to the 2.16 um step. The tile row starts at
# 49.68 um, which leaves a strip of 47.52 um inside the core.
set sram_y $core_margin
set strip_gap 4.0
set tile_y [snap_up [expr {$sram_y + $sram_height + $strip_gap}] $macro_step_y]

# north strip
# What is left above the tile row holds the packers and the PCS output
# registers: 11.07 um for this tile. Less than 8 um would leave too few
# rows for them, so the floorplan stops there.
set north_strip [expr {$die_height - $core_margin - $tile_y - $tile_height}]
if {$north_strip < 8.0} {
  error "north strip of [format %.2f $north_strip] um: the tile is too tall for a 7:1 outline"
}

# lane positions
# Lane k's tile starts at end_channel + k * lane_pitch. Its SRAM lies at the
# east end of the lane under the tile, in R0, so that its pins on the west
# edge face the lane's capture logic and ring node in the strip.
set tile_x {}
set sram_x {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$end_channel + $lane * $lane_pitch}]
  lappend tile_x $x
  lappend sram_x [snap_down [expr {$x + $tile_width - $sram_width}] $macro_step_x]
}
set tile_orientation R0
set sram_orientation R0
set macro_orientations {R0 MY}
set macro_halo 2.0

# utilization
# The strips and channels hold only the top's own cells, a few percent of
# the core, so the tile's 58% serves as a ceiling.
set utilization_target 0.58

# routing layers
# Signals use M2 to M7, and M8 and M9 carry only the supplies. Clock nets
# stay on M6 and M7, whose resistance the tree was built for. Left free,
# global routing put most of the trunk on M4, and the slack at global route
# fell to -183 ps setup and -151 ps hold.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6
set max_clock_layer M7

# pins
# Pins sit on M5 at the south and north edges and on M4 at the west and east
# edges. Rows are placed in this order, and a later pin moves off the tracks
# that an earlier one took.
set pin_vertical_layer M5
set pin_horizontal_layer M4
set pin_length 0.48
set pin_spacing 0.096
set middle_x [expr {$die_width / 2.0}]

# Centre of one of the tile's pins, from its origin, along x or y.
proc tile_pin_center {name axis} {
  global tile_master
  set box [[lindex [[$tile_master findMTerm $name] getMPins] 0] getBBox]
  if {$axis eq "x"} {
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clocks and test inputs
# clk sits at the middle of the south edge, in the middle channel, so that
# the tree's two halves match, with ring_clk beside it.
set pin_rows {}
lappend pin_rows [list south {clk} $middle_x $middle_x]
lappend pin_rows [list south {ring_clk} [expr {$middle_x + 0.96}] [expr {$middle_x + 0.96}]]
lappend pin_rows [list south {rst_n test_mode scan_en} [expr {$middle_x - 3.36}] [expr {$middle_x - 0.48}]]

# scan
# Each chain enters under tile 0's own scan input and leaves over tile 7's
# own scan output.
for {set chain 0} {$chain < 4} {incr chain} {
  set x [expr {[lindex $tile_x 0] + [tile_pin_center "scan_in\[$chain\]" x]}]
  lappend pin_rows [list south "scan_in\[$chain\]" $x $x]
  set x [expr {[lindex $tile_x 7] + [tile_pin_center "scan_out\[$chain\]" x]}]
  lappend pin_rows [list north "scan_out\[$chain\]" $x $x]
}

# configuration ring
# The ring enters at the height of tile 0's ring inputs and leaves at the
# height of tile 7's ring outputs.
set ring_fields {valid write taken}
foreach {field width} {hops 6 addr 4 data 16} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ring_fields "$field\[$bit\]"
  }
}
foreach name [concat {ring_rst_n} [lmap field $ring_fields {string cat ring_in_ $field}]] {
  set y [expr {$tile_y + [tile_pin_center $name y]}]
  lappend pin_rows [list west $name $y $y]
}
foreach field $ring_fields {
  set y [expr {$tile_y + [tile_pin_center ring_out_$field y]}]
  lappend pin_rows [list east ring_out_$field $y $y]
}

# lanes
# adc_data of lane k runs across the south edge under tile k, west of its
# SRAM, bit 0 westmost like the tile's slots. pcs_data and pcs_valid of lane
# k run across the north edge over tile k.
for {set lane 0} {$lane < 8} {incr lane} {
  set x [lindex $tile_x $lane]
  set names {}
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend names "adc_data\[[expr {48 * $lane + $bit}]\]"
  }
  lappend pin_rows [list south $names [expr {$x + 1.0}] [expr {[lindex $sram_x $lane] - $macro_halo - 1.0}]]
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "pcs_data\[[expr {16 * $lane + $bit}]\]"
  }
  lappend names "pcs_valid\[$lane\]"
  lappend pin_rows [list north $names [expr {$x + 1.0}] [expr {$x + $tile_width - 1.0}]]
}

# power grid
# M1 and M2 rails and vertical M5 straps feed the strips and channels. M6
# crosses the tiles' M5 straps and the M5 straps laid over every SRAM, whose
# own supply pins are horizontal M4 straps. M7, M8 and M9 form the mesh under
# the bumps. Pins keep off the columns of the M5 straps.
set strap_layer M9
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set sram_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 4.856
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_spacing 3.4
set m8_strap_pitch 10.0

# bumps
# The SoC's bumps are 16 um pads in columns 25 um apart along the macro, VDD
# and VSS taking turns, in rows 25 um apart centred on its height, so each
# rail's bumps are 50 um apart along the macro and 25 um across it. The
# pitch was set when the macro was taken at 190 mW on the sustained workload
# (each tile 17 mW, each SRAM's 3 mW counted twice), 1.2 W/mm2 over the
# 0.161 mm2 die. With each SRAM counted once it is 166 mW. With rows 50 um
# apart the drop at the tiles' centres, between two rows, read 2.68% on VDD
# and 2.07% on VSS against the top's 2%. The columns are an even number,
# centred on the die with a pad's half width and 0.5 um to spare at each
# end, so VDD is the outer column at the west end and VSS at the east end,
# and each rail is 10 um from one end and 35 um from the other (40 columns
# from x = 9.948 um on the 994.896 um die). M9 straps of one net are 10 um
# apart and interleaved at 5 um, starting so that every pad has two straps
# of its own net 5 um either side of its centre.
set bump_pitch 25.0
set bump_row_pitch 25.0
set bump_columns [expr {(int(($die_width - 17.0) / $bump_pitch) + 1) / 2 * 2}]
set bump_first_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_rows {}
for {set y [expr {round(($die_height - 100.0) / 2.0)}]} {$y + 8.0 <= $die_height} {set y [expr {$y + $bump_row_pitch}]} {
  lappend bump_rows $y
}
set m9_strap_width 1.6
set m9_strap_spacing 3.4
set m9_strap_pitch 10.0
set m9_vdd_x [expr {$bump_first_x - 5.0}]

# scan
# The tiles sit in every chain, so the top stitches its own flops lane by
# lane after global placement (top_global_place.tcl), not by the shared
# column order.
set scan_chains {}

# clock trees
# Each clock has its own trunk of SLVT BUFx16f, one lane pitch a hop (123.12
# um of M6 for this tile), clk 2.7 um under the tile row and ring_clk one
# row pair under it. A hop's wire is about a third of its delay, and an LVT
# BUFx12 every half pitch, the first layout's trunk, took 45 ps a hop. Each
# end has a BUFx12f for the tile's pin and one for the lane's registers,
# whose trees the tree builder makes from LVT buffers. BUFx4 delays the
# registers to the tile's internal latency, and one last buffer from the
# trim list narrows what is left.
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_depth 2.7
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_trims {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Balanced on placement estimates to the tile's latency alone, the release
# 1.0 layout read the top's registers 11.5 ps (clk) and 9.7 ps (ring_clk)
# ahead of the tile's in flat timing, the mean over the eight lanes at SS,
# while the tile's own tree matched its views. With those allowances the
# trial layout still read clk 3.0 ps early at SS and 7.5 ps at FF, and
# ring_clk 3.4 and 1.9 ps late, so the allowance is the release's offset
# plus the mean of the trial's two corners. With the faster trunk of
# release 1.2 clk read 0.6 ps late at SS and 6.0 ps early at FF, and one
# lane 10.3 ps early at FF, so clk takes 3.5 ps more, which moves FF by
# about 2.4 ps.
set clock_balance_allowance {clk 20.3 ring_clk 7.1}
# The hold ECO sizes the trims again on the extracted wires, against both
# corners, by clock and trunk prefix, and may give a tile's tap LVT to clock
# the tile later. Flat timing reads the tile's registers later than its pin
# plus the views' internal latency, by the offsets in ps that the release
# 1.2 record build measured on one database (3.4 to 4.2 ps for clk at SS).
set balance_trim_clocks {clk clock_trunk ring_clk ring_trunk}
set clock_tap_trims {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L}
set balance_view_offset {clk {slow 3.8 fast 1.4} ring_clk {slow 3.9 fast 2.1}}
# The ADC input registers are balanced this far ahead of the tile, in ps at
# SS. Their hold budget counts from a register at the mean arrival, with no
# credit for the shared trunk, so at FF each input needed a delay cell
# besides its HB4xp67 port buffer. Their paths into the tile had 63 ps of
# hold slack at FF to give. The port skew limit keeps them within 47 ps of
# the mean, less half the 15 ps spread of a lane's ADC leaves and a few ps
# of estimate.
set clock_adc_advance 35.0
set clock_root_buffer BUFx8_ASAP7_75t_L
set clock_sram_buffer BUFx8_ASAP7_75t_L
# Clusters of 20 within 40 um and BUFx4 in the trees left 131 clk pins over
# sign-off's 60 ps of slew at TT in the first layout, so leaves are smaller
# and no weaker than BUFx8.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_leaf_buffer BUFx12_ASAP7_75t_L

# Above the leaves, the tree's wires get a buffer every 30 um, a net of the
# tree whose loads span more than 30 um is split in two, and leaves take
# BUFx12. With a span of 40 um and BUFx8 leaves, 15 ring_clk pins still read
# 60 to 63 ps at TT at global route.
set clock_buffer_distance 30
set clock_net_span 30
# The tile's views are nominal and carry one clock-to-output table a pin,
# the late one. Flat timing finds the hold constraints at the tile's inputs
# up to 14.8 ps stricter and its earliest outputs 10 to 14 ps (about 4.5%)
# sooner than the views say. Hold repair keeps that in hand on those paths
# alone: the tiles' clock pins take 15 ps more hold uncertainty, and the
# tiles' own arcs 5% more early derate, which reaches only the paths that
# the tiles' outputs launch.
# Sign-off times each corner in a session of its own, and its port budgets
# count from the register nearest that corner's mean arrival, where the
# two-corner repair sessions take the one nearest the mean at both. With
# few ring_clk registers near the mean, that put a ring input's hold at FF
# 5 ps below what the hold ECO had left in the second trial build, against
# 1.5 ps at the ADC inputs, so the registers that capture the ring inputs
# take 5 ps more hold uncertainty in repair. Every other path keeps the
# usual 5 ps.
set hold_margin 5
set eco_hold_margin 5
set eco_repair_slew 1
set view_hold_margin 15
set view_early_derate 0.90
set port_hold_margin 5

# The registers that the input ports reach through logic alone, found by
# following every net from the ports up to register and tile pins.
proc port_registers {patterns} {
  set registers {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

proc apply_hold_margins {} {
  global view_hold_margin view_early_derate port_hold_margin
  set port_clock_pins {}
  foreach register [port_registers {ring_in_*}] {
    lappend port_clock_pins [get_pins -of_objects [get_cells [$register getName]] -filter "name==CLK"]
  }
  set_clock_uncertainty -hold [expr {8 + $port_hold_margin}] $port_clock_pins
  set_clock_uncertainty -hold [expr {8 + $view_hold_margin}] [get_pins {lanes*.tile/clk lanes*.tile/ring_clk}]
  set_timing_derate -early -cell_delay $view_early_derate [get_cells lanes*.tile]
  puts "hold margins: $port_hold_margin ps at [llength $port_clock_pins] ring input registers, $view_hold_margin ps at the tiles' clock pins, early derate $view_early_derate on the tiles' arcs"
}

# The first tree left 1,544 hold misses, worst -123 ps, at ring-node frame
# registers and scan inputs, where ring_clk arrives up to 250 ps apart along
# the die. Repair stopped at the usual 20% with 4,477 buffers, so it may add
# as many buffers as the top has cells.
set hold_buffer_percent 100

# Every ADC input needs about 50 ps of hold delay at the slow corner, since
# its budget starts at the mean arrival with no credit for the shared trunk,
# and the late derate puts the registers 5% later. Chains of BUFx2 took six
# a bit at the fast corner, so hold repair may use the kit's delay cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set adc_port_buffer_cell HB4xp67_ASAP7_75t_L

# placement
set place_density 0.6
# routing
# Over the tiles only M6 and M7 are free, and the strips' pin access needs
# M2, so those keep some room for the detailed router.
set route_adjustments {M2 0.5 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# fill
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# The RVT buffers are read only as the SDC's port drivers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* *_ASAP7_75t_R}
