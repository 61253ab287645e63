# SIDE=view|flat VIEWS=DIR REPORT_DIR=DIR sta -no_init -no_splash -exit scripts/check_views_tile.tcl
# Measures what the tile's core ports see from the clk pin at SS, on the
# slow Liberty (view) or on the netlist with its SPEF (flat), under the
# tile's own SDC. The flat side, run second, prints both and the difference.

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set session [setting SIDE flat]
set views [setting VIEWS $project_dir/build/handoff]
set report_dir [setting REPORT_DIR $project_dir/build/check_views]
set wrapper [setting WRAPPER $project_dir/scripts/check_views_tile_wrapper.v]
set figures_file $report_dir/tile_view.figures
set failures 0
file mkdir $report_dir

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures session
  if {$failures} {
    puts "view check tile $session: $failures failed"
    exit 1
  }
  puts "view check tile $session: all passed"
  exit 0
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  return [format %.1f $value]
}

if {$session ni {view flat}} {
  result setting 0 "SIDE $session: SIDE is view or flat"
  finish
}

# inputs
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT SLVT} {
  lappend libs {*}[lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}
set sdc $views/cdr_lane/cdr_lane_func.sdc
if {$session eq "view"} {
  lappend libs $views/cdr_lane/cdr_lane_slow.lib
  set inputs [concat $libs [list $wrapper $sdc]]
} else {
  set netlist $views/cdr_lane/cdr_lane.v
  set spef $views/cdr_lane/cdr_lane.spef
  set inputs [concat $libs [list $netlist $spef $sdc $figures_file]]
}
set missing {}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    lappend missing $path
  }
}
result inputs [expr {[llength $missing] == 0 && [llength $libs] > 2}] \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $inputs] files from $views"}]
if {[llength $missing]} {
  finish
}

# design
# The kit's Liberty warns of timing groups on output pins in every file. The
# netlist's taps, fillers and decaps have no Liberty and are counted below.
# clk and ring_clk have no common period, and the SDC bounds their crossings.
suppress_msg 1212 198 1010
foreach path $libs {
  if {[catch {read_liberty $path} message]} {
    result read 0 "[file tail $path]: $message"
    finish
  }
}
if {$session eq "view"} {
  if {[catch {read_verilog $wrapper} message] || [catch {link_design cdr_lane_wrapper} message]} {
    result link 0 "[file tail $wrapper]: $message"
    finish
  }
  set tile [get_cells -quiet tile]
  set linked [expr {[llength $tile] == 1 && [get_property $tile ref_name] eq "cdr_lane" &&
    [get_property $tile liberty_cell] ni {"" NULL}}]
  result link $linked "cdr_lane_wrapper, one cdr_lane from [file tail [lindex $libs end]]"
  if {!$linked} {
    finish
  }
} else {
  if {[catch {read_verilog $netlist} message] || [catch {link_design cdr_lane} message]} {
    result link 0 "[file tail $netlist]: $message"
    finish
  }
  set unresolved {}
  set physical 0
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] in {"" NULL}} {
      set master [get_property $inst ref_name]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
      } else {
        dict incr unresolved $master
      }
    }
  }
  result link [expr {[dict size $unresolved] == 0}] \
    "[llength [get_cells *]] cells, $physical physical-only, unresolved: [expr {[dict size $unresolved] ? $unresolved : {none}}]"
  if {[dict size $unresolved]} {
    finish
  }

  # Every driver with loads must be annotated. Drivers without loads have
  # nothing to annotate and are counted apart.
  if {[catch {read_spef $spef} message]} {
    result parasitics 0 "[file tail $spef]: $message"
    finish
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  foreach {- count kind} [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text] {
    dict set counts $kind $count
  }
  set loaded 0
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set pin [get_pins -quiet [string trim $name]]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    if {[llength $pin] == 0 || ($net ni {"" NULL} &&
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      incr loaded
    }
  }
  set parsed [expr {[dict exists $counts unannotated] && [dict exists $counts {partially unannotated}]}]
  result parasitics [expr {$parsed && $loaded == 0 && [dict get $counts {partially unannotated}] == 0}] \
    [expr {$parsed ? "[dict get $counts unannotated] unannotated drivers, $loaded of them with loads,\
      [dict get $counts {partially unannotated}] partially annotated" : "report_parasitic_annotation not understood"}]
}

# constraints
# The tile's SDC as the views were written from it, without port drivers.
# The uncertainty is set to 0, so that the figures are the paths' own.
set ::abstract_views 1
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  result constraints 0 "[file tail $sdc]: $message"
  finish
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks clk] period]
result constraints 1 "[file tail $sdc], clk [ps $period] ps, clocks propagated, uncertainty 0"

# figures
# From the rising edge at the clk pin: an input's setup constraint is the
# latest arrival at the port that meets setup, less one period, and its hold
# constraint the earliest arrival that meets hold. An output's figures are
# its latest and earliest arrival.
proc port_arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  return [expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

set figures {}
set unmeasured {}
foreach port [lsort -dictionary [lmap port [get_ports {adc_data[*]}] {get_name $port}]] {
  set pin [sta::get_port_pin_error port [get_ports $port]]
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    # a later timing query frees the path ends, so the slack is read at once
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : {}}]
    set arrival [port_arrival $pin $side]
    if {![finite $slack] || ![finite $arrival]} {
      lappend unmeasured "$port $check"
      continue
    }
    set value [expr {$side eq "max" ? $period - $slack - $arrival : $arrival - $slack}]
    lappend figures [list $port $check $value]
  }
}
foreach port [lsort -dictionary [lmap port [get_ports {sym_data[*] sym_count[*]}] {get_name $port}]] {
  set pin [sta::get_port_pin_error port [get_ports $port]]
  foreach side {max min} {
    set arrival [port_arrival $pin $side]
    if {![finite $arrival]} {
      lappend unmeasured "$port clock-to-output $side"
      continue
    }
    lappend figures [list $port "output $side" $arrival]
  }
}
result measured [expr {[llength $unmeasured] == 0 && [llength $figures] == 2 * 68}] \
  "[llength $figures] figures of 48 inputs and 20 outputs[expr {[llength $unmeasured] ? ", not measured: [join [lrange $unmeasured 0 5] {, }]" : {}}]"

if {$session eq "view"} {
  set stream [open $figures_file w]
  foreach figure $figures {
    puts $stream $figure
  }
  close $stream
  finish
}

# comparison
# The flat figure less the view's: above 0 the view is optimistic for
# setup, hold and the latest output, below 0 for the earliest output. The
# view leaves out the 5% derates inside the tile, which come to about 15 ps
# here, so a difference beyond 5% of the period is a fault of the view.
set bound [expr {0.05 * $period}]
set stream [open $figures_file]
set view_figures {}
foreach line [split [string trim [read $stream]] \n] {
  dict set view_figures [lrange $line 0 1] [lindex $line 2]
}
close $stream
set report $report_dir/tile_compare.rpt
set stream [open $report w]
puts $stream [format "%-14s %-11s %9s %9s %9s" port figure view flat difference]
set worst {}
set missing {}
set outside {}
set largest {}
foreach figure $figures {
  lassign $figure port check flat
  if {![dict exists $view_figures [list $port $check]]} {
    lappend missing "$port $check"
    continue
  }
  set view [dict get $view_figures [list $port $check]]
  set difference [expr {$flat - $view}]
  set optimism [expr {$check eq "output min" ? -$difference : $difference}]
  set line [format "%-14s %-11s %9s %9s %+9.1f" $port $check [ps $view] [ps $flat] $difference]
  puts $stream $line
  if {abs($difference) > $bound} {
    lappend outside "$port $check [format %+.1f $difference]"
  }
  if {![llength $largest] || abs($difference) > [lindex $largest 0]} {
    set largest [list [expr {abs($difference)}] "$port $check"]
  }
  if {![dict exists $worst $check] || $optimism > [lindex [dict get $worst $check] 0]} {
    dict set worst $check [list $optimism $line]
  }
  if {$port in {adc_data[0] adc_data[24] adc_data[47] sym_data[0] sym_data[15] sym_count[3]}} {
    puts "     $line"
  }
}
close $stream
result compared [expr {[llength $missing] == 0 && [dict size $view_figures] == [llength $figures]}] \
  "[llength $figures] flat and [dict size $view_figures] view figures[expr {[llength $missing] ? ", none in the view for [join [lrange $missing 0 5] {, }]" : {}}], all in $report"
foreach check {setup hold {output max} {output min}} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] optimism line
    puts [format "     %-30s %s" "most optimistic $check" $line]
  }
}
result agreement [expr {[llength $outside] == 0 && [llength $largest]}] \
  "largest difference [ps [lindex $largest 0]] ps ([lindex $largest 1]), bound [ps $bound] ps[expr {[llength $outside] ? ", [llength $outside] beyond it: [join [lrange $outside 0 5] {, }]" : {}}]"
finish
