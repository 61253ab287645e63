# VIEWS=DIR REPORT_DIR=DIR openroad -no_init -exit scripts/check_views_top.tcl
# Reads the hand-off views as an SoC session would, with no design of its
# own, links a wrapper that places alkaid_cdr once, and times a few arcs.

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views [setting VIEWS $project_dir/build/handoff]
set report_dir [setting REPORT_DIR $project_dir/build/check_views]
set wrapper [setting WRAPPER $project_dir/scripts/check_views_top_wrapper.v]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report $report_dir/top_arcs.rpt
file mkdir $report_dir
close [open $report w]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "view check top: $failures failed"
    exit 1
  }
  puts "view check top: all passed"
  exit 0
}

proc ps {value} {
  return [format %.1f $value]
}

# inputs
# The kit's cells come first, so that the session takes their units (ps, fF)
# and not the SRAM's (ns, pF).
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $views/cdr_lane/cdr_lane.lef \
  $views/alkaid_cdr/alkaid_cdr.lef]
set libs {}
foreach flavour {LVT SLVT} {
  lappend libs {*}[lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}
set top_lib $views/alkaid_cdr/alkaid_cdr_slow.lib
lappend libs $platform_dir/lib/NLDM/fakeram_256x64.lib $views/cdr_lane/cdr_lane_slow.lib $top_lib
set missing {}
foreach path [concat $lefs $libs [list $wrapper]] {
  if {![file readable $path] || [file size $path] == 0} {
    lappend missing $path
  }
}
result inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $lefs] LEF, [llength $libs] Liberty from $views"}]
if {[llength $missing]} {
  finish
}

# views
# The kit's Liberty warns of timing groups on output pins in every file.
suppress_message STA 1212
set errors {}
foreach path $lefs {
  if {[catch {read_lef $path} message]} {
    lappend errors "[file tail $path]: $message"
  }
}
foreach path $libs {
  if {[catch {read_liberty $path} message]} {
    lappend errors "[file tail $path]: $message"
  }
}
result read [expr {[llength $errors] == 0}] \
  [expr {[llength $errors] ? [join $errors {; }] : "every LEF and Liberty read"}]

if {[catch {read_verilog $wrapper} message] || [catch {link_design alkaid_cdr_wrapper} message]} {
  result link 0 "[file tail $wrapper]: $message"
  finish
}
set master [[ord::get_db] findMaster alkaid_cdr]
set macro [get_cells -quiet macro]
set lib_cell [get_lib_cells -quiet */alkaid_cdr]
set linked [expr {$master ne "NULL" && [llength $macro] == 1 && [llength $lib_cell] == 1 &&
  [get_property $macro ref_name] eq "alkaid_cdr"}]
result link $linked \
  "alkaid_cdr_wrapper with [llength [get_cells *]] instance of [expr {[llength $macro] ? [get_property $macro ref_name] : {nothing}}],\
  LEF class [expr {$master ne "NULL" ? [$master getType] : {none}}], Liberty cell [expr {[llength $lib_cell] ? [get_full_name $lib_cell] : {none}}]"
if {!$linked} {
  finish
}

# pins
# Each level's LEF signal pins and Liberty port bits must name the same set,
# and at the top the wrapper's ports too, which follow the interface tables.
# The supplies must be supply pins in both views.
proc view_pins {name} {
  set master [[ord::get_db] findMaster $name]
  set lef_signal {}
  set lef_supply {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supply [$mterm getName]
    } else {
      lappend lef_signal "[$mterm getName] [string tolower [$mterm getIoType]]"
    }
  }
  set lib_signal {}
  set lib_supply {}
  set supply_as_signal {}
  set clock_pins {}
  foreach port [get_lib_pins -of_objects [get_lib_cells */$name]] {
    set pin [get_name $port]
    if {[$port is_bus]} {
      continue
    }
    if {[$port is_pwr_gnd]} {
      lappend lib_supply $pin
    } elseif {$pin in $lef_supply} {
      lappend supply_as_signal "$pin [get_property $port direction]"
    } else {
      lappend lib_signal "$pin [get_property $port direction]"
      if {[get_property $port is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  # OpenSTA keeps pg_pin groups out of a cell's ports, so they are read from
  # the view's text.
  global views
  set file [open $views/$name/${name}_slow.lib]
  set text [read $file]
  close $file
  foreach {match pin} [regexp -all -inline {pg_pin\("?([A-Za-z0-9_]+)"?\)} $text] {
    lappend lib_supply $pin
  }
  set lib_supply [lsort -unique $lib_supply]
  return [dict create lef_signal $lef_signal lef_supply $lef_supply lib_signal $lib_signal \
    lib_supply $lib_supply supply_as_signal $supply_as_signal clock_pins $clock_pins]
}

set wrapper_ports [lmap port [get_ports *] {format "%s %s" [get_name $port] [get_property $port direction]}]
foreach name {alkaid_cdr cdr_lane} {
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] != 1} {
    result "pins $name" 0 "no LEF master or no single Liberty cell"
    continue
  }
  set pins [view_pins $name]
  dict with pins {
    set differ {}
    foreach item $lef_signal {
      if {$item ni $lib_signal} {
        lappend differ "LEF only: $item"
      }
    }
    foreach item $lib_signal {
      if {$item ni $lef_signal} {
        lappend differ "Liberty only: $item"
      }
    }
    set detail "LEF [llength $lef_signal] signal pins, Liberty [llength $lib_signal] signal bits"
    if {$name eq "alkaid_cdr"} {
      set top_clock_pins $clock_pins
      foreach item $lib_signal {
        if {$item ni $wrapper_ports} {
          lappend differ "not in the wrapper: $item"
        }
      }
      foreach item $wrapper_ports {
        if {$item ni $lib_signal} {
          lappend differ "wrapper only: $item"
        }
      }
      append detail ", wrapper [llength $wrapper_ports] ports"
    }
    if {[llength $differ]} {
      append detail ", [llength $differ] differ: [join [lrange $differ 0 4] {; }]"
    } else {
      append detail ", same names and directions"
    }
    result "pins $name" [expr {[llength $differ] == 0 && [llength $lef_signal] > 0}] $detail

    set detail "LEF supply pins [join [lsort $lef_supply] {, }], Liberty pg_pin [expr {[llength $lib_supply] ? [join [lsort $lib_supply] {, }] : {none}}]"
    if {[llength $supply_as_signal]} {
      append detail ", the Liberty declares [join $supply_as_signal { and }] pins"
    }
    result "supplies $name" [expr {[lsort $lef_supply] eq {VDD VSS} && [lsort $lib_supply] eq {VDD VSS}}] $detail
  }
}
if {![info exists top_clock_pins]} {
  finish
}

# clock pins and their insertion
# The Liberty gives each clock pin the least and largest clock-tree path to
# the macro's own registers, without derates. Their midpoint stands in for
# the mean arrival that the port budgets count from.
set stream [open $top_lib]
set text [read $stream]
close $stream
set insertion {}
foreach pin $top_clock_pins {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  set figures {}
  foreach {- kind rise fall} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);} $block] {
    dict set figures $kind [list $rise $fall]
  }
  if {[dict exists $figures min] && [dict exists $figures max]} {
    set midpoint [expr {([lindex [dict get $figures min] 0] + [lindex [dict get $figures max] 0]) / 2.0}]
    dict set insertion $pin $midpoint
    lappend clock_detail "$pin rise [ps [lindex [dict get $figures min] 0]] to [ps [lindex [dict get $figures max] 0]] ps\
      (midpoint [ps $midpoint]), fall [ps [lindex [dict get $figures min] 1]] to [ps [lindex [dict get $figures max] 1]] ps"
  } else {
    lappend clock_detail "$pin without clock-tree path figures"
  }
}
result clocks [expr {[lsort $top_clock_pins] eq {clk ring_clk} && [dict size $insertion] == 2}] \
  "[join $clock_detail {; }]"

# area
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
result area [expr {$width > 0 && $height > 0}] \
  "LEF [format %.3f $width] x [format %.3f $height] um ([format %.0f [expr {$width * $height}]] um2, [format %.3f [expr {$width / $height}]]:1),\
  Liberty cell area [format %.1f [get_property $lib_cell area]] um2"

# arcs
# The budgets of the interface count from the mean arrival at the macro's
# registers, so the AFE's and the PCS's clock is a virtual clock that lags
# the clk pin by the midpoint of the clock-tree path.
if {[dict size $insertion] == 2} {
  create_clock -name clk -period 941 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  create_clock -name soc_clk -period 941
  create_clock -name soc_ring_clk -period 10000
  set_clock_latency [dict get $insertion clk] [get_clocks soc_clk]
  set_clock_latency [dict get $insertion ring_clk] [get_clocks soc_ring_clk]
  set_clock_groups -asynchronous -group {clk soc_clk} -group {ring_clk soc_ring_clk}
  set_propagated_clock [get_clocks {clk ring_clk}]
  set_clock_uncertainty -setup 28 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_input_delay -clock soc_clk -max 376 [get_ports adc_data*]
  set_input_delay -clock soc_clk -min 0 [get_ports adc_data*]
  set_output_delay -clock soc_clk -max 424 [get_ports {pcs_data* pcs_valid*}]
  set_output_delay -clock soc_clk -min 0 [get_ports {pcs_data* pcs_valid*}]
  set_input_delay -clock soc_ring_clk -max 5000 [get_ports ring_in_*]
  set_input_delay -clock soc_ring_clk -min 0 [get_ports ring_in_*]
  set_output_delay -clock soc_ring_clk -max 5000 [get_ports ring_out_*]
  set_output_delay -clock soc_ring_clk -min 0 [get_ports ring_out_*]
  set_load 4 [all_outputs]

  foreach {name from to} {
    adc_data[0] adc_data[0] {}
    adc_data[383] adc_data[383] {}
    pcs_data[0] {} pcs_data[0]
    pcs_valid[7] {} pcs_valid[7]
    ring_in_data[0] ring_in_data[0] {}
    ring_out_data[0] {} ring_out_data[0]
  } {
    set through [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
    set detail {}
    set found 1
    foreach side {max min} {
      set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        set found 0
        lappend detail "no [dict get {max setup min hold} $side] path"
        continue
      }
      lappend detail "[dict get {max setup min hold} $side] slack [ps [get_property [lindex $ends 0] slack]] ps"
      sta::redirect_string_begin
      report_checks {*}$through -path_delay $side -format full_clock_expanded -fields {slew cap}
      set text [sta::redirect_string_end]
      set stream [open $report a]
      puts $stream $text
      close $stream
    }
    result "arc $name" $found "[join $detail {, }] against the interface budgets"
  }
}

puts "     paths in $report"
finish
