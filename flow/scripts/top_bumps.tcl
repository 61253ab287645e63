# Writes the bump feed points of the grid in STAGE_INPUT as the [power]
# sources of signoff/alkaid_cdr.common.toml, after checking that each point
# lies on an M9 strap of its own net, to bump_sources.toml in the build
# folder. Run on the database of the grid stage or later.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]

set m9_shapes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set points {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$bump_first_x + $column * $bump_pitch}]
  set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  foreach y $bump_rows {
    foreach strap_x [list [expr {$x - 5.0}] [expr {$x + 5.0}]] {
      set at_x [ord::microns_to_dbu $strap_x]
      set at_y [ord::microns_to_dbu $y]
      set found 0
      foreach shape [dict get $m9_shapes $net_name] {
        lassign $shape x0 y0 x1 y1
        if {$at_x >= $x0 && $at_x <= $x1 && $at_y >= $y0 && $at_y <= $y1} {
          set found 1
        }
      }
      if {!$found} {
        error "no $net_name M9 strap at $strap_x $y"
      }
      dict lappend points $net_name [format {["M9", %.3f, %.1f]} $strap_x $y]
    }
  }
}

# The tool's own output channel mangled long stretches of printed text, so
# the sources go to a file.
set output [open $build_dir/bump_sources.toml w]
foreach net_name {VDD VSS} {
  set lines {}
  set line {}
  foreach point [dict get $points $net_name] {
    lappend line $point
    if {[llength $line] == 6} {
      lappend lines "  [join $line {, }],"
      set line {}
    }
  }
  if {[llength $line]} {
    lappend lines "  [join $line {, }],"
  }
  puts $output "sources.$net_name = \["
  puts $output [join $lines "\n"]
  puts $output "\]"
}
close $output
puts "bump sources in $build_dir/bump_sources.toml"
