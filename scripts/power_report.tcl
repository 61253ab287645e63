# power, cell mix and, at the top, hold delay cells of one level on a workload's activity

set project_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set database $::env(DATABASE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set output $::env(OUTPUT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set roles {SS slow TT typical FF fast}
set hold_study [info exists ::env(HOLD_STUDY)]

proc fail {message} {
  puts "POWER REPORT FAIL $message"
  exit 1
}

if {$level ni {cdr_lane alkaid_cdr}} {
  fail "unknown level $level"
}
if {![dict exists $roles $corner] || $corner eq "FF"} {
  fail "corner $corner, expected SS or TT"
}
if {![file exists $database]} {
  fail "no database $database"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no SPEF $spef"
}

proc libraries {corner} {
  global platform_dir level project_dir roles
  set found {}
  foreach flavour {LVT SLVT} {
    lappend found {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]]
  }
  if {$level eq "alkaid_cdr"} {
    # the SRAM has a typical view only; the RVT buffers are the SDC's port drivers
    lappend found $platform_dir/lib/NLDM/fakeram_256x64.lib \
      $project_dir/build/cdr_lane/views/cdr_lane_[dict get $roles $corner].lib \
      {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
  }
  foreach library $found {
    if {![file exists $library]} {
      fail "no Liberty $library"
    }
  }
  return $found
}

proc parasitics {corners} {
  global spef roles
  if {$spef ne ""} {
    if {[llength $corners] > 1} {
      foreach corner $corners {
        read_spef -corner [dict get $roles $corner] $spef
      }
    } else {
      read_spef $spef
    }
    return "extracted, $spef"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from the global route"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# A database after the clock tree has clock buffers, whose latency the port
# budgets then count.
proc constraints {} {
  global project_dir level
  set built [expr {[llength [get_cells -quiet {clkbuf_* clock_trunk_*}]] > 0}]
  if {$built} {
    set ::clock_tree_built 1
  }
  read_sdc $project_dir/constraints/${level}_func.sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  return $built
}

proc cell_unit {level name cell} {
  set leaf [lindex [split $name /] end]
  if {$level eq "cdr_lane"} {
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} $name]} {
      return "clock tree"
    }
    if {[regexp {^([^/]+)/} $name -> first]} {
      return $first
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
      return "port buffers"
    }
    if {[regexp {^hold[0-9]+$} $name]} {
      return "hold buffers"
    }
    if {[regexp {^(place|rebuffer|wire|split|clone|load_slew)[0-9]+$} $name]} {
      return "repair buffers"
    }
    if {[regexp {^TIE} $cell]} {
      return "ties"
    }
    if {[regexp {^sym_(data|count)\[} $name]} {
      return "output registers"
    }
    if {[regexp {^_[0-9]+_$} $name]} {
      return "output logic"
    }
    return "other top-level cells"
  }
  if {[regexp {^hold} $leaf] || [regexp {^HB[0-9]} $cell]} {
    return "hold delay cells"
  }
  if {[regexp {^(clock_trunk_|ring_trunk_|clock_split_|clock_sram_)} $name]} {
    return "clock trunks"
  }
  if {[regexp {^(clkbuf_|clkload)} $name]} {
    return "leaf clock trees"
  }
  if {[regexp {^(input|output|test_mode_input)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[regexp {^lanes\[[0-9]+\]\.([a-z_]+)(/|$)} $name -> part]} {
    switch $part {
      adc_register { return "ADC input registers" }
      packer { return "packers" }
      capture { return "capture control" }
      node { return "ring nodes" }
      memory { return "SRAMs" }
      tile { return "tiles" }
    }
  }
  if {[regexp {^ring_reset_sync/} $name]} {
    return "ring nodes"
  }
  if {[regexp {^core_reset_sync/} $name]} {
    return "core reset synchronizer"
  }
  if {[regexp {^(place|rebuffer|wire|split|clone|load_slew)[0-9]+$} $name]} {
    return "other repair buffers"
  }
  return "other"
}

proc pin_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# plain text tables, the first column to the left
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format [expr {[llength $cells] == 0 ? "%-${width}s" : "%${width}s"}] $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return "[join $lines \n]\n"
}

set_thread_count 4

if {$hold_study} {
  # hold delay cells at the top, in a session of its own
  # This session reads the macros' true views. Each hold cell is classed by
  # the path it sits on, found by following its output through buffers and
  # inverters to the first other sinks and its input back to the first other
  # driver. Inverters are passed too, since the flops drive QN and an
  # inverter often restores the polarity ahead of a port or a tile pin. The
  # endpoints of a class are those of every hold path through its sinks.
  define_corners slow fast
  foreach library_corner {SS FF} {
    foreach library [libraries $library_corner] {
      read_liberty -corner [dict get $roles $library_corner] $library
    }
  }
  read_db $database
  set block [ord::get_db_block]
  source $platform_dir/setRC.tcl
  set parasitics [parasitics {SS FF}]
  constraints

  proc is_buffer {inst} {
    set cell [$inst liberty_cell]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
  }

  proc first_driver {pin} {
    set seen {}
    while {1} {
      set net [$pin net]
      if {$net eq "NULL"} {
        return ""
      }
      set port [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {[llength $port] > 0} {
        return [pin_name [lindex $port 0]]
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 0} {
        return ""
      }
      set driver [lindex $driver 0]
      set inst [$driver instance]
      if {![is_buffer $inst] || [dict exists $seen [pin_name $inst]]} {
        return [pin_name $driver]
      }
      dict set seen [pin_name $inst] 1
      set pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    }
  }

  proc sinks {pin} {
    set found {}
    set queue [list $pin]
    set seen {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue pin]
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      lappend found {*}[get_ports -quiet -of_objects $net -filter "direction==output"]
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [$load instance]
        if {![is_buffer $inst]} {
          lappend found $load
        } elseif {![dict exists $seen [pin_name $inst]]} {
          dict set seen [pin_name $inst] 1
          lappend queue [lindex [get_pins -of_objects $inst -filter "direction==output"] 0]
        }
      }
    }
    return $found
  }

  proc path_class {driver sink_names} {
    set lane {^lanes\[[0-9]+\]}
    set all [concat [list $driver] $sink_names]
    if {[lsearch -regexp $all "$lane\\.memory/memory/"] >= 0} {
      return "SRAM pins"
    }
    if {[lsearch -regexp $sink_names {(/SI|\.tile/scan_in\[[0-9]+\]|^scan_out\[[0-9]+\])$}] >= 0
        || [regexp {(\.tile/scan_out\[[0-9]+\]|^scan_in\[[0-9]+\])$} $driver]} {
      return "scan links"
    }
    if {[regexp {^(rst_n|ring_rst_n)$|reset_sync/} $driver]
        || [lsearch -regexp $sink_names {(\.tile/(rst_n|ring_rst_n)|/RESETN|/SETN)$}] >= 0} {
      return "resets"
    }
    if {[regexp {^adc_data\[} $driver]} {
      return "ADC ports to input register"
    }
    if {[lsearch -regexp $sink_names "$lane\\.tile/adc_data\\\["] >= 0} {
      return "ADC input register to tile"
    }
    if {[regexp "$lane\\.tile/sym_(data|count)\\\[" $driver] || [lsearch -regexp $sink_names "$lane\\.packer/"] >= 0} {
      return "tile to capture and packer"
    }
    if {[lsearch -regexp $all "$lane\\.node/|$lane\\.tile/ring_|^ring_(in|out)_"] >= 0} {
      return "ring"
    }
    return "other"
  }

  # hold cell power from the power session
  set stream [open $::env(HOLD_POWER)]
  while {[gets $stream line] >= 0} {
    lassign $line name milliwatts
    set cell_power($name) $milliwatts
  }
  close $stream

  set hold_classes {"ADC ports to input register" "ADC input register to tile" "tile to capture and packer"
    "scan links" ring "SRAM pins" resets other}
  foreach class $hold_classes {
    set class_cells($class) 0
    set class_milliwatts($class) 0.0
    set class_endpoints($class) {}
    set class_example($class) ""
  }
  set hold_insts {}
  foreach inst [sta::network_leaf_instances] {
    set name [pin_name $inst]
    if {[cell_unit $level $name [[[sta::sta_to_db_inst $inst] getMaster] getName]] ne "hold delay cells"} {
      continue
    }
    if {![info exists cell_power($name)]} {
      fail "hold cell $name has no power from the power session"
    }
    lappend hold_insts $inst
    set input [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    set output [lindex [get_pins -of_objects $inst -filter "direction==output"] 0]
    set driver [first_driver $input]
    set found [sinks $output]
    set class [path_class $driver [lmap sink $found {pin_name $sink}]]
    incr class_cells($class)
    set class_milliwatts($class) [expr {$class_milliwatts($class) + $cell_power($name)}]
    foreach sink $found {
      dict set class_endpoints($class) [pin_name $sink] $sink
    }
    if {$class_example($class) eq "" && [llength $found] > 0} {
      set class_example($class) "$driver to [pin_name [lindex $found 0]]"
    }
  }
  if {[llength $hold_insts] == 0} {
    fail "no hold delay cells at the top"
  }
  if {[llength $hold_insts] != [array size cell_power]} {
    fail "[llength $hold_insts] hold cells here, [array size cell_power] in the power session"
  }

  # worst hold path to each endpoint that a class's sinks reach
  # A sink is an endpoint itself or a gate on the way to some, so paths are
  # looked for both to and through the sinks, and each endpoint keeps its
  # worst.
  proc hold_rows {classes scene} {
    upvar class_endpoints class_endpoints
    set rows {}
    foreach class $classes {
      set sinks [dict values $class_endpoints($class)]
      set slack_at {}
      set worst ""
      # a query frees the path ends of the one before, so values are kept
      foreach key {-to -through} {
        if {[llength $sinks] == 0} {
          continue
        }
        foreach end [find_timing_paths -path_delay min $key $sinks -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1] {
          set endpoint [pin_name [$end pin]]
          set slack [$end slack]
          if {![dict exists $slack_at $endpoint] || $slack < [dict get $slack_at $endpoint]} {
            dict set slack_at $endpoint $slack
          }
          if {$worst ne "" && $slack >= [lindex $worst 0]} {
            continue
          }
          set launch [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
          set capture_path [$end target_clk_path]
          set capture [expr {$capture_path eq "NULL" ? "" : [$capture_path arrival]}]
          set worst [list $slack $launch [$end data_arrival_time] $capture [$end data_required_time] \
            "[pin_name [get_property $end startpoint]] to [pin_name [get_property $end endpoint]]"]
        }
      }
      if {$worst eq ""} {
        lappend rows [list $class 0 "" "" "" "" "" "" ""]
        continue
      }
      set below [llength [lmap slack [dict values $slack_at] {expr {$slack < 0 ? 1 : [continue]}}]]
      lassign $worst slack launch arrival capture required path
      set picoseconds [lmap value [list $slack $launch [expr {$arrival - $launch}]] {
        format %.1f [expr {1e12 * $value}]
      }]
      if {$capture eq ""} {
        lappend picoseconds "" ""
      } else {
        lappend picoseconds [format %.1f [expr {1e12 * $capture}]] [format %.1f [expr {1e12 * ($required - $capture)}]]
      }
      lassign $picoseconds slack launch data capture requirement
      lappend rows [list $class [dict size $slack_at] $slack $below $launch $data $capture $requirement $path]
    }
    return $rows
  }

  set with_cells {}
  foreach hold_corner {FF SS} {
    dict set with_cells $hold_corner [hold_rows $hold_classes [sta::find_scene [dict get $roles $hold_corner]]]
  }

  # every hold cell out, in memory only
  # remove_buffers with no names strips every buffer, the clock trees
  # included, so the list was checked to be not empty.
  set cells_before [llength [$block getInsts]]
  remove_buffers {*}$hold_insts
  set removed [expr {$cells_before - [llength [$block getInsts]]}]
  estimate_parasitics -placement
  set without_cells {}
  foreach hold_corner {FF SS} {
    dict set without_cells $hold_corner [hold_rows $hold_classes [sta::find_scene [dict get $roles $hold_corner]]]
  }

  set header {class endpoints {worst ps} {below 0} {launch clock} {data path} {capture clock} {hold requirement}
    {worst path}}
  set text "hold delay cells by path class\n"
  set rows {}
  foreach class $hold_classes {
    lappend rows [list $class $class_cells($class) [format %.3f $class_milliwatts($class)] \
      [dict size $class_endpoints($class)] $class_example($class)]
  }
  lappend rows [list total [llength $hold_insts] \
    [format %.3f [expr [join [lmap class $hold_classes {set class_milliwatts($class)}] +]]] "" ""]
  append text [table {class cells {power mW} sinks example} $rows] "\n"
  foreach hold_corner {FF SS} {
    append text "hold at $hold_corner before repair: the hold cells removed, parasitics estimated from placement (ps)\n"
    append text [table $header [dict get $without_cells $hold_corner]] "\n"
  }
  foreach hold_corner {FF SS} {
    append text "hold at $hold_corner with the hold cells, parasitics $parasitics (ps)\n"
    append text [table $header [dict get $with_cells $hold_corner]] "\n"
  }
  append text "Of [llength $hold_insts] hold cells, $removed were removed in memory, and the database was not\
    written. Sinks are the first pins past the hold cells other than buffers and inverters. Slack is launch clock +\
    data path - capture clock - hold requirement, and the requirement holds the library's hold time, the\
    uncertainty and the CRPR credit.\n"
  set stream [open $::env(HOLD_STUDY) w]
  puts -nonewline $stream $text
  close $stream
  exit 0
}

# activity file
# A window line, then one line a net (scripts/activity_saif.py).
set activity_file $::env(ACTIVITY)
if {![file exists $activity_file]} {
  fail "no activity file $activity_file"
}
set stream [open $activity_file]
set line_number 0
set window {}
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {$line_number == 1} {
    if {[llength $fields] != 4 || [lindex $fields 0] ne "window" || ![string is integer -strict [lindex $fields 2]]
        || ![string is integer -strict [lindex $fields 3]] || [lindex $fields 3] <= [lindex $fields 2]} {
      fail "$activity_file line 1 is not a window line: $line"
    }
    set window [lrange $fields 1 3]
    continue
  }
  lassign $fields name rate duty
  if {[llength $fields] != 3 || ![string is double -strict $rate] || ![string is double -strict $duty]
      || $rate < 0 || $duty < 0 || $duty > 1} {
    fail "$activity_file line $line_number cannot be parsed: $line"
  }
  if {[info exists activity($name)]} {
    fail "$activity_file line $line_number repeats net $name"
  }
  set activity($name) [list [expr {$rate * 1e9}] $duty]
}
close $stream
if {$window eq ""} {
  fail "$activity_file is empty"
}
if {[lindex $window 0] ne $level} {
  fail "$activity_file is the activity of [lindex $window 0], not $level"
}

# tile power, which the top takes for each of its tiles
if {$level eq "alkaid_cdr"} {
  set tile_report $project_dir/build/power_report/cdr_lane_$corner.txt
  if {![file exists $tile_report]} {
    fail "no tile report $tile_report, which the top needs for its tiles"
  }
  set stream [open $tile_report]
  set tile_text [read $stream]
  close $stream
  if {![regexp -line {^total +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+) +100\.0$} $tile_text -> \
      tile_internal tile_switching tile_leakage tile_total]
      || ![regexp -line {^database +(\S+)$} $tile_text -> tile_database]} {
    fail "$tile_report has no database or total row"
  }
}

# libraries
# The timer gives a macro output with a clock arc no activity, as it finds no
# register model behind it, and that unknown activity then takes the place
# of the file's on every pin downstream. The power session therefore reads
# copies of the macros' views without their clock-to-output arcs, and those
# outputs drive with no slew.
set libraries [libraries $corner]
if {$level eq "alkaid_cdr"} {
  set view_dir [file dirname $output]/liberty
  file mkdir $view_dir
  set copies {}
  foreach library $libraries {
    if {![regexp {fakeram_256x64\.lib$|/cdr_lane_[a-z]+\.lib$} $library]} {
      lappend copies $library
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    set kept {}
    set arcs 0
    set position 0
    while {[regexp -indices -start $position {timing *\( *\) *\{} $text group]} {
      set depth 0
      for {set end [lindex $group 1]} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if {$character eq "\{"} {
          incr depth
        } elseif {$character eq "\}" && [incr depth -1] == 0} {
          break
        }
      }
      set body [string range $text [lindex $group 0] $end]
      append kept [string range $text $position [expr {[lindex $group 0] - 1}]]
      if {[regexp {timing_type *: *(rising_edge|falling_edge) *;} $body]} {
        incr arcs
      } else {
        append kept $body
      }
      set position [expr {$end + 1}]
    }
    append kept [string range $text $position end]
    if {$arcs == 0} {
      fail "$library has no clock-to-output arcs to leave out"
    }
    set copy $view_dir/[file tail $library]
    set stream [open $copy w]
    puts -nonewline $stream $kept
    close $stream
    lappend copies $copy
    puts "power view $copy: $arcs clock-to-output arcs left out"
  }
  set libraries $copies
}
foreach library $libraries {
  read_liberty $library
}

read_db $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set parasitics [parasitics [list $corner]]
set clock_tree [constraints]

# annotation
# Every pin takes the activity of its net. The only pins without a net are
# the outputs of the clock tree's dummy loads (clkload), single-input cells
# whose output follows their input.
set scene [sta::cmd_scene]
set missing_nets {}
set unconnected {}
set annotated 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set floating {}
  set inputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      lappend floating $pin
      continue
    }
    set name [pin_name $net]
    if {![info exists activity($name)]} {
      lappend missing_nets $name
      continue
    }
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $name
    }
  }
  foreach pin $floating {
    if {[get_property $pin direction] eq "output" && [llength $inputs] == 1
        && ([$cell is_buffer] || [$cell is_inverter])} {
      lassign $activity([lindex $inputs 0]) density duty
      set derived([get_full_name $pin]) [list $density [expr {[$cell is_inverter] ? 1.0 - $duty : $duty}]]
      sta::set_power_pin_activity $pin {*}$derived([get_full_name $pin])
      incr annotated
    } else {
      lappend unconnected [get_full_name $pin]
    }
  }
}
foreach port [get_ports *] {
  set name [pin_name $port]
  if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}
set missing_nets [lsort -unique $missing_nets]
if {[llength $missing_nets] > 0} {
  fail "[llength $missing_nets] of the database's nets have no line in $activity_file, first\
    [join [lrange $missing_nets 0 4] {, }]"
}
if {[llength $unconnected] > 0} {
  fail "[llength $unconnected] pins without a net have no activity, first [join [lrange $unconnected 0 4] {, }]"
}

# the activity that the power is computed with must be the file's on every pin
# On the ungated clock network the timer keeps the SDC clock's activity
# whatever is set, so there it must agree with the file instead: within 1%
# in rate and 0.01 in duty.
set others {}
set clock_pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
      continue
    }
    if {$origin eq "clock"} {
      if {[$pin net] eq "NULL"} {
        lassign $derived([get_full_name $pin]) file_density file_duty
      } else {
        lassign $activity([pin_name [$pin net]]) file_density file_duty
      }
      if {abs($density - $file_density) <= 0.01 * $file_density && abs($duty - $file_duty) <= 0.01} {
        incr clock_pins
        continue
      }
    }
    lappend others "[get_full_name $pin] ($origin [format {%.4g %.3f} $density $duty])"
  }
}
if {[llength $others] > 0} {
  fail "[llength $others] pins are not annotated by $activity_file, first [join [lrange $others 0 4] {, }]"
}

# power and mix of every cell
set unit_order(cdr_lane) {interpolate equalizer slicer detector phase_loop filter input_registers config_registers
  core_reset_sync ring_reset_sync {output registers} {output logic} {clock tree} {port buffers} {hold buffers}
  {repair buffers} ties {other top-level cells}}
set unit_order(alkaid_cdr) {{ADC input registers} packers {capture control} {ring nodes} {core reset synchronizer}
  {clock trunks} {leaf clock trees} {hold delay cells} {port buffers} {other repair buffers} SRAMs tiles other}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set physical_count 0
set physical_area 0.0
set tile_view {0 0 0 0}
set tile_count 0
set hold_power {}
set size_count {}
set size_area {}
set vt_count {}
set vt_area {}
foreach inst [sta::network_leaf_instances] {
  set name [pin_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set cell [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      fail "instance $name ($cell, [$master getType]) has no Liberty model"
    }
    incr physical_count
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  set unit [cell_unit $level $name $cell]
  set power [lrange [sta::instance_power $inst $scene] 0 3]
  if {$unit eq "tiles"} {
    set tile_view [lmap sum $tile_view value $power {expr {$sum + $value}}]
    incr tile_count
    set power [lmap value [list $tile_internal $tile_switching $tile_leakage $tile_total] {expr {$value * 1e-3}}]
  }
  if {$unit eq "hold delay cells"} {
    lappend hold_power "{$name} [expr {1e3 * [lindex $power 3]}]"
  }
  if {![info exists unit_power($unit)]} {
    set unit_power($unit) {0 0 0 0}
    set unit_count($unit) 0
    set unit_area($unit) 0.0
  }
  set unit_power($unit) [lmap sum $unit_power($unit) value $power {expr {$sum + $value}}]
  incr unit_count($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  set size [expr {[regexp {(x[0-9p]+)f?_ASAP7_75t_[A-Z]+$} $cell -> size] ? $size : "-"}]
  set vt [expr {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> vt] ? $vt : "-"}]
  dict incr size_count [list $unit $size]
  dict set size_area [list $unit $size] \
    [expr {([dict exists $size_area [list $unit $size]] ? [dict get $size_area [list $unit $size]] : 0.0) + $area}]
  dict incr vt_count [list $unit $vt]
  dict set vt_area [list $unit $vt] \
    [expr {([dict exists $vt_area [list $unit $vt]] ? [dict get $vt_area [list $unit $vt]] : 0.0) + $area}]
}
if {$level eq "alkaid_cdr" && $tile_count != 8} {
  fail "$tile_count tiles, expected 8"
}
set units [concat [lmap unit $unit_order($level) {expr {[info exists unit_power($unit)] ? $unit : [continue]}}] \
  [lsort [lmap unit [array names unit_power] {expr {$unit in $unit_order($level) ? [continue] : $unit}}]]]

# classes, from report_power's groups
# design_power gives total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total. The tiles' views carry no
# power of their own worth the name, and are replaced by the tile report.
set groups [sta::design_power $scene]
foreach {class index} {total 0 registers 1 combinational 2 {clock network} 3 macros 4 pads 5} {
  set class_power($class) [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]]
}
if {$level eq "alkaid_cdr"} {
  set tiles [lmap value [list $tile_internal $tile_switching $tile_leakage $tile_total] {expr {8e-3 * $value}}]
  set class_power(SRAMs) [lmap macro $class_power(macros) view $tile_view {expr {$macro - $view}}]
  set class_power(tiles) $tiles
  set class_power(total) [lmap value $class_power(total) view $tile_view tile $tiles {expr {$value - $view + $tile}}]
  set classes {registers combinational {clock network} SRAMs tiles pads total}
} else {
  set classes {registers combinational {clock network} macros pads total}
}

# units against the total
set unit_sum {0 0 0 0}
foreach unit $units {
  set unit_sum [lmap sum $unit_sum value $unit_power($unit) {expr {$sum + $value}}]
}
set total_mw [expr {1e3 * [lindex $class_power(total) 3]}]
set difference [expr {1e3 * [lindex $unit_sum 3] - $total_mw}]
if {abs($difference) > 0.0005 + 1e-5 * $total_mw} {
  fail [format "the units add up to %.4f mW, the total is %.4f mW" [expr {1e3 * [lindex $unit_sum 3]}] $total_mw]
}

# hold study, in a session with the macros' true views
if {$level eq "alkaid_cdr"} {
  set hold_power_file [file rootname $output].hold_power
  set hold_text_file [file rootname $output].hold.txt
  set stream [open $hold_power_file w]
  puts $stream [join $hold_power \n]
  close $stream
  file delete $hold_text_file
  set session [list env HOLD_STUDY=$hold_text_file HOLD_POWER=$hold_power_file openroad -no_init -exit [info script]]
  if {[catch {exec {*}$session >[file rootname $output].hold.log 2>@1}] || ![file exists $hold_text_file]} {
    fail "hold study, see [file rootname $output].hold.log"
  }
  set stream [open $hold_text_file]
  set hold_text [read $stream]
  close $stream
}

proc milliwatts {power} {
  return [lmap value $power {format %.3f [expr {1e3 * $value}]}]
}

# report
set report [open $output.tmp w]
puts $report "power report of $level at $corner\n"
puts $report [table {item value} [list \
  [list database $database] \
  [list parasitics $parasitics] \
  [list "clock tree" [expr {$clock_tree ? "built, propagated clocks" : "none, ideal clocks"}]] \
  [list activity $activity_file] \
  [list window [format "%.3f to %.3f ns (%.3f ns)" [expr {[lindex $window 1] / 1e3}] [expr {[lindex $window 2] / 1e3}] \
    [expr {([lindex $window 2] - [lindex $window 1]) / 1e3}]]] \
  [list "annotated pins" $annotated] \
  [list "of which at the SDC clock's activity" $clock_pins]]]
if {$level eq "alkaid_cdr"} {
  puts $report [format "Each tile counts as the tile report's total, %s mW at %s (%s, database %s). The tiles'\
    Liberty views gave %.3f mW for all eight, which is left out. The SRAMs and tiles have no clock-to-output arcs\
    in this session, so the cells that their outputs drive see no input slew.\n" $tile_total $corner $tile_report \
    $tile_database [expr {1e3 * [lindex $tile_view 3]}]]
}

puts $report "power by class (mW)"
set rows {}
foreach class $classes {
  set power $class_power($class)
  lappend rows [list $class {*}[milliwatts $power] \
    [format %.1f [expr {100.0 * [lindex $power 3] / [lindex $class_power(total) 3]}]]]
}
puts $report [table {class internal switching leakage total %} $rows]

puts $report "power by unit (mW)"
set rows {}
foreach unit $units {
  lappend rows [list $unit $unit_count($unit) [format %.1f $unit_area($unit)] {*}[milliwatts $unit_power($unit)] \
    [format %.1f [expr {100.0 * [lindex $unit_power($unit) 3] / [lindex $class_power(total) 3]}]]]
}
lappend rows [list "sum of units" [expr [join [lmap unit $units {set unit_count($unit)}] +]] \
  [format %.1f [expr [join [lmap unit $units {set unit_area($unit)}] +]]] {*}[milliwatts $unit_sum] ""]
lappend rows [list total "" "" {*}[milliwatts $class_power(total)] 100.0]
puts $report [table {unit cells {area um2} internal switching leakage total %} $rows]
puts $report [format "The units add up to the total within %.4f mW. Physical cells (taps, fill, decaps): %d,\
  %.1f um2, no power.\n" $difference $physical_count $physical_area]

# mix tables, sizes weakest first
proc strength {size} {
  return [expr {$size eq "-" ? 1e9 : [string map {p .} [string range $size 1 end]]}]
}
set sizes [lsort -unique [lmap key [dict keys $size_count] {lindex $key 1}]]
set sizes [lsort -command {apply {{a b} {expr {[strength $a] < [strength $b] ? -1 : [strength $a] > [strength $b]}}}} \
  $sizes]
set vts [lsort -unique [lmap key [dict keys $vt_count] {lindex $key 1}]]
foreach {title counts areas columns} [list "drive strength" $size_count $size_area $sizes \
    "threshold voltage" $vt_count $vt_area $vts] {
  foreach {what values format} [list cells $counts %d "area um2" $areas %.1f] {
    puts $report "$what by $title"
    set rows {}
    foreach unit $units {
      set row [list $unit]
      foreach column $columns {
        set key [list $unit $column]
        lappend row [expr {[dict exists $values $key] ? [format $format [dict get $values $key]] : ""}]
      }
      lappend rows $row
    }
    puts $report [table [list unit {*}$columns] $rows]
  }
}
puts $report "Sizes drop the f of the fast buffers (BUFx12f is x12), and - is a macro.\n"

if {$level eq "alkaid_cdr"} {
  puts -nonewline $report $hold_text
}
close $report
file rename -force $output.tmp $output
puts "POWER REPORT PASS $level $corner: [format %.3f $total_mw] mW, $output"
