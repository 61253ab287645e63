# MODE=func|shift CORNER=SS|FF sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Times the top and the eight tile copies as one netlist, each level with its
# own SPEF. Inputs come from the environment (see scripts/flat_timing.sh).

set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set top_netlist [setting TOP_NETLIST $project_dir/build/alkaid_cdr/final.v]
set top_spef [setting TOP_SPEF $project_dir/build/alkaid_cdr/final.spef]
set tile_netlist [setting TILE_NETLIST $project_dir/build/cdr_lane/final.v]
set tile_spef [setting TILE_SPEF $project_dir/build/cdr_lane/final.spef]
set sdc [setting SDC $project_dir/constraints/alkaid_cdr_$mode.sdc]
set report_dir [setting REPORT_DIR $project_dir/build/figures/flat_timing]
set annotated [expr {![string is true -strict [setting UNANNOTATED 0]]}]
set insertion_limit 595.0
set session ${mode}_$corner
set report $report_dir/$session.rpt
file mkdir $report_dir
close [open $report w]
set failures 0
set started [clock seconds]

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {text} {
  global started
  puts [format "     %-30s %s" "([expr {[clock seconds] - $started}] s)" $text]
}

proc finish {} {
  global failures session
  if {$failures} {
    puts "flat timing $session: $failures failed"
    exit 1
  }
  puts "flat timing $session: all passed"
  exit 0
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  return [format %.1f $value]
}

if {$corner ni {SS FF} || $mode ni {func shift}} {
  result setting 0 "MODE $mode, CORNER $corner: MODE is func or shift, CORNER is SS or FF"
  finish
}

# inputs
set inputs [list $top_netlist $tile_netlist $sdc [setting FLAT_SDC $project_dir/constraints/alkaid_cdr_flat.sdc]]
if {$annotated} {
  lappend inputs $top_spef $tile_spef
}
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
result inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : [join $inputs {, }]}]
if {[llength $missing]} {
  finish
}

# libraries of the corner
# The standard cells in the flavours that synthesis used, the RVT buffers that
# the SDC names as port drivers, and the SRAM, whose only view is typical.
# The kit's Liberty warns of timing groups on output pins in every file.
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach lib [lsort [glob $library_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty [glob $library_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
read_liberty $library_dir/fakeram_256x64.lib
puts [format "     %-30s %s" "sram view" "fakeram_256x64 is typical only, so paths and clock pins at the SRAMs are estimates at $corner"]

# netlists
# The tile's netlist supplies the cdr_lane module, so each tile copy is
# timed from its own cells, not from the tile's abstract.
read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design alkaid_cdr} message]} {
  result link 0 $message
  finish
}
set tiles [get_cells -quiet lanes*.tile]
set unresolved {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    set master [get_property $inst ref_name]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      incr physical
    } else {
      dict incr unresolved $master
    }
  }
}
set tile_ok [expr {[llength $tiles] == 8 && [get_property [lindex $tiles 0] is_hierarchical]}]
result link [expr {$tile_ok && [dict size $unresolved] == 0}] \
  "[llength $tiles] tile copies from the tile netlist, $physical physical-only cells (taps, fillers, decaps),\
  unresolved: [expr {[dict size $unresolved] ? $unresolved : {none}}]"
if {!$tile_ok} {
  finish
}
note "netlists linked"

# parasitics
# Every driver with a load must have its net in a SPEF. Drivers without a
# net or without loads (the tree's dummy loads, unused register bits) have
# nothing to annotate and are counted apart.
if {$annotated} {
  set read_ok 1
  if {[catch {read_spef $top_spef} message]} {
    result spef-read 0 "$top_spef: $message"
    set read_ok 0
  }
  foreach tile $tiles {
    if {[catch {read_spef -path [get_full_name $tile] $tile_spef} message]} {
      result spef-read 0 "$tile_spef at [get_full_name $tile]: $message"
      set read_ok 0
    }
  }
  set annotation_file $report_dir/$session.annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set stream [open $annotation_file]
  set lines [split [read $stream] \n]
  close $stream
  set counts {}
  set listed {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      set section $kind
    } elseif {[regexp {^ (\S+)$} $line -> name] && [info exists section]} {
      dict lappend listed $section $name
    } elseif {[regexp {^  \S+$} $line] && [info exists section] && $section eq "partially unannotated"} {
      continue
    } elseif {[string trim $line] ne ""} {
      dict lappend listed unparsed $line
    }
  }
  # Sorting stops at a hundred drivers with loads, which is enough to fail.
  set loaded 0
  set floating 0
  foreach name [expr {[dict exists $listed unannotated] ? [dict get $listed unannotated] : {}}] {
    if {$loaded >= 100} {
      break
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    if {[llength $pin] && ($net in {"" NULL} ||
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
      incr floating
    } else {
      incr loaded
    }
  }
  set parsed [expr {[dict exists $counts unannotated] && [dict exists $counts {partially unannotated}] &&
    ![dict exists $listed unparsed]}]
  if {$parsed && [dict get $counts unannotated] > 0} {
    set parsed [expr {[dict exists $listed unannotated] &&
      [llength [dict get $listed unannotated]] == [dict get $counts unannotated]}]
  }
  if {$parsed} {
    set partial [dict get $counts {partially unannotated}]
    result parasitics [expr {$read_ok && $loaded == 0 && $partial == 0}] \
      "top and [llength $tiles] tile copies read, [expr {$loaded >= 100 ? {100 or more} : $loaded}] unannotated\
      drivers with loads, $partial partially annotated, $floating drivers without loads"
  } else {
    result parasitics 0 "report_parasitic_annotation not understood, see $annotation_file"
  }
  note "parasitics read"
} else {
  result parasitics 0 "none read: development run, clocks ideal, wires without delay"
}

# constraints
# With parasitics the clocks are propagated, and the SDC's port budgets then
# count from the mean clock arrival at the registers.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$annotated} {
  set ::clock_tree_built 1
}
set flat_sdc [setting FLAT_SDC $project_dir/constraints/alkaid_cdr_flat.sdc]
if {[catch {source $sdc} message] || [catch {source $flat_sdc} message]} {
  result constraints 0 "$sdc, $flat_sdc: $message"
  finish
}
if {$annotated} {
  set_propagated_clock [all_clocks]
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set check_file $report_dir/$session.check_setup.rpt
set setup_ok [check_setup -verbose > $check_file]
result constraints $setup_ok \
  "[file tail $sdc], clocks $clocks [expr {$annotated ? {propagated} : {ideal}}], check_setup\
  [expr {$setup_ok ? {clean} : "found unconstrained endpoints, unclocked registers or missing port delays, see $check_file"}]"
note "constraints read"

# slack per clock
# Path ends are grouped by their capturing clock. The session's worst slack
# must agree with the worst of the groups, so that no path end is left out.
proc clock_slack {side} {
  set found {}
  foreach clock [all_clocks] {
    dict set found [get_name $clock] {wns {} tns 0.0 violators 0 crossing 0}
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![dict exists $found $name]} {
      dict set found $name {wns {} tns 0.0 violators 0 crossing 0}
    }
    set wns [dict get $found $name wns]
    if {$wns eq "" || $slack < $wns} {
      dict set found $name wns $slack
    }
  }
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set key "$name [get_full_name [get_property $end endpoint]]"
    set slack [get_property $end slack]
    set launch [get_property $end startpoint_clock]
    set crossing [expr {$launch ni {"" NULL} && $clock ni {"" NULL} && [get_name $launch] ne $name}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $crossing]
    }
  }
  dict for {key figures} $worst {
    lassign $figures slack crossing
    set name [lindex $key 0]
    dict set found $name tns [expr {[dict get $found $name tns] + $slack}]
    dict set found $name violators [expr {[dict get $found $name violators] + 1}]
    dict set found $name crossing [expr {[dict get $found $name crossing] + $crossing}]
  }
  return $found
}

set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set groups [clock_slack $side]
  set group_worst {}
  dict for {name figures} $groups {
    dict with figures {
      if {$wns eq ""} {
        result "$check $name" 0 "no constrained path found"
        continue
      }
      lappend group_worst $wns
      result "$check $name" [expr {$wns >= 0.0}] \
        "WNS [ps $wns] ps, TNS [ps $tns] ps, $violators endpoints violated, $crossing of them from the other clock"
    }
  }
  set session_worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set agree [expr {[llength $group_worst] && abs($session_worst - [tcl::mathfunc::min {*}$group_worst]) < 0.01}]
  result "$check all" [expr {$agree && $session_worst >= 0.0}] \
    "worst slack [ps $session_worst] ps[expr {$agree ? {} : {, differs from the worst clock group}}]"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} >> $report
  note "$check checked"
}

# one-cycle loops
# The decision register, the integrator and the phase register each close a
# loop onto themselves through logic only, so each must meet one clk cycle
# from its own Q back to its own D in every tile copy. The launch and capture
# edges are read from the expanded report, which also goes to the report file.
if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  set loops {
    decision slicer/last_level 2
    integrator filter/freq 20
    phase phase_loop/phase 22
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach {loop register bits} $loops {
      set cells [get_cells -quiet "lanes\\\[$lane\\\].tile/$register\\\[*"]
      set data [get_pins -quiet "lanes\\\[$lane\\\].tile/$register\\\[*/D"]
      set name "loop $loop lane $lane"
      if {[llength $cells] != $bits || [llength $data] != $bits} {
        result $name 0 "[llength $cells] registers and [llength $data] D pins found, $bits expected"
        continue
      }
      set detail {}
      set ok 1
      foreach side $sides {
        set check [dict get {max setup min hold} $side]
        set ends [find_timing_paths -from $cells -to $data -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          set ok 0
          lappend detail "no $check path"
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set register_check [expr {[$end is_check] && ![$end is_path_delay]}]
        sta::redirect_string_begin
        report_checks -from $cells -to $data -path_delay $side -format full_clock_expanded -fields {fanout cap slew}
        set text [sta::redirect_string_end]
        set stream [open $report a]
        puts $stream $text
        close $stream
        set edges [regexp -all -inline -line {(\S+)\s+clock clk \(rise edge\)$} $text]
        if {[llength $edges] != 4} {
          set ok 0
          lappend detail "$check report not understood"
          continue
        }
        set cycle [expr {[lindex $edges 3] - [lindex $edges 1]}]
        set expected [expr {$side eq "max" ? $period : 0.0}]
        if {$slack < 0.0 || !$register_check || abs($cycle - $expected) > 0.01} {
          set ok 0
        }
        lappend detail "$check slack [ps $slack] ps over [ps $cycle] ps"
      }
      result $name $ok "[join $detail {, }], $bits registers"
    }
  }
  note "loops checked"
}

# clock insertion
# The arrival of each clock's rising edge at every register and SRAM clock
# pin, from the top's clock port through the top's tree, the tile's clock
# pin and the tile's tree, counted from the arrival at the port, so the SDC's
# driving cell is left out and the late derate kept. The limit holds for both
# clocks.
if {$mode eq "func" && $corner eq "SS"} {
  set sinks [all_registers -clock_pins]
  foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
    lappend sinks [get_pins -of_objects $sram -filter "name == clk"]
  }
  set sinks [lsort -unique $sinks]
  set arrivals {}
  set unclocked 0
  foreach pin $sinks {
    set pin_clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $pin_clocks] == 0 || ![finite $late] || ![finite $early]} {
      incr unclocked
      continue
    }
    foreach clock $pin_clocks {
      set name [get_name $clock]
      set full [get_full_name $pin]
      if {![dict exists $arrivals $name] || $late > [lindex [dict get $arrivals $name late] 0]} {
        dict set arrivals $name late [list $late $full]
      }
      if {![dict exists $arrivals $name early] || $early < [lindex [dict get $arrivals $name early] 0]} {
        dict set arrivals $name early [list $early $full]
      }
      dict set arrivals $name count [expr {[dict exists $arrivals $name count] ? [dict get $arrivals $name count] + 1 : 1}]
    }
  }
  foreach name {clk ring_clk} {
    if {!$annotated} {
      set ok 0
      set detail "not measured: clocks ideal in a development run"
    } elseif {![dict exists $arrivals $name]} {
      set ok 0
      set detail "no register or SRAM clock pin reached"
    } else {
      lassign [dict get $arrivals $name late] late late_pin
      lassign [dict get $arrivals $name early] early early_pin
      set source [get_property [sta::get_port_pin_error port [get_ports $name]] arrival_max_rise]
      set late [expr {$late - $source}]
      set early [expr {$early - $source}]
      set ok [expr {$late <= $insertion_limit}]
      set detail "largest [ps $late] ps at $late_pin, smallest [ps $early] ps at $early_pin,\
        [dict get $arrivals $name count] pins"
      if {[string match */memory/clk $late_pin] || [string match */memory/clk $early_pin]} {
        append detail " (SRAM figure, an estimate)"
      }
    }
    result "insertion $name" $ok "$detail, limit [ps $insertion_limit] ps"
  }
  result "insertion sinks" [expr {$unclocked == 0}] \
    "[llength $sinks] register and SRAM clock pins, $unclocked without a rising clock arrival"
  report_clock_latency >> $report
  note "insertion measured"
}

# balance across the tile's edge
# In every lane the top's own registers are balanced to the tile's
# registers. The mean of each register's early and late arrival, over the
# lane's top registers and over its tile's registers, may differ by at most
# the balance limit, for each clock. The ADC input registers are clocked up
# to the ADC advance ahead of the tile, and are held to that window with
# the same limit on either side.
set balance_limit 10.0
set adc_clock_advance 35.0
if {$mode eq "func"} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set full [get_full_name $pin]
    if {![regexp {^lanes\[([0-7])\]\.(tile/|adc_register/)?} $full -> lane group]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      continue
    }
    set side [dict get {"" top tile/ tile adc_register/ adc} $group]
    foreach clock [get_property $pin clocks] {
      dict lappend sums "[get_name $clock] $lane $side" [expr {($late + $early) / 2.0}]
    }
  }

  proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set differences {}
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $sums "clk $lane adc"] || ![dict exists $sums "clk $lane tile"]} {
      continue
    }
    set difference [expr {[mean_of [dict get $sums "clk $lane tile"]] - [mean_of [dict get $sums "clk $lane adc"]]}]
    lappend differences $difference
    set channel [open $report a]
    puts $channel [format "balance ADC registers lane %d  tile minus ADC %6.1f ps" $lane [ps $difference]]
    close $channel
  }
  set low [expr {-$balance_limit}]
  set high [expr {$adc_clock_advance + $balance_limit}]
  if {!$annotated} {
    result "balance ADC registers" 0 "not measured: clocks ideal in a development run"
  } elseif {[llength $differences] < 8} {
    result "balance ADC registers" 0 "[expr {8 - [llength $differences]}] lanes without ADC registers or tile registers of clk"
  } else {
    set least [tcl::mathfunc::min {*}$differences]
    set most [tcl::mathfunc::max {*}$differences]
    result "balance ADC registers" [expr {$least >= $low && $most <= $high}] \
      "tile minus ADC registers [ps $least] to [ps $most] ps, window [ps $low] to [ps $high] ps"
  }

  foreach name {clk ring_clk} {
    set worst 0.0
    set worst_lane ""
    set missing 0
    for {set lane 0} {$lane < 8} {incr lane} {
      if {![dict exists $sums "$name $lane tile"] || ![dict exists $sums "$name $lane top"]} {
        incr missing
        continue
      }
      set means {}
      foreach side {tile top} {
        set values [dict get $sums "$name $lane $side"]
        lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      set difference [expr {[lindex $means 0] - [lindex $means 1]}]
      set channel [open $report a]
      puts $channel [format "balance %-8s lane %d  tile %7.1f ps  top %7.1f ps  difference %6.1f ps" \
        $name $lane [ps [lindex $means 0]] [ps [lindex $means 1]] [ps $difference]]
      close $channel
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_lane $lane
      }
    }
    if {!$annotated} {
      result "balance $name" 0 "not measured: clocks ideal in a development run"
    } elseif {$missing} {
      result "balance $name" 0 "$missing lanes without registers of $name on both sides"
    } else {
      result "balance $name" [expr {abs($worst) <= $balance_limit}] \
        "tile minus top mean arrival at most [ps $worst] ps (lane $worst_lane), limit [ps $balance_limit] ps"
    }
  }
  note "balance measured"
}

note "full paths in $report"
finish
