source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_sdc $project_dir/constraints/${design}_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# synchronizer first stages
# A flop whose data comes from a flop of another clock, within a few gates
# (a reset synchronizer's test bypass sits on one such path), and whose
# output reaches exactly one flop through inverters or buffers, is the first
# stage of a synchronizer. It stays a plain flop, so that it feeds its
# second stage and nothing else.
set domain [dict create]
foreach clock [all_clocks] {
  foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
    dict set domain [[sta::sta_to_db_inst $inst] getName] [get_name $clock]
  }
}

proc through_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next ""
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next $iterm
        incr count
      }
    }
    if {$count != 1} {
      return ""
    }
    set inst [$next getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return $next
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

proc cone_flops {net depth} {
  set found {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    return [list [$driver getName]]
  }
  # A hardened block's outputs come from its own registers, whose clock the
  # block's timing view gives, so the search stops there.
  if {[[$driver getMaster] isBlock]} {
    return {}
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set first_stages {}
dict for {name clock} $domain {
  set inst [$block findInst $name]
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set foreign 0
  foreach source [cone_flops [[$inst findITerm D] getNet] 4] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  set load [through_buffers [[$inst findITerm QN] getNet]]
  if {$load ne "" && [[$load getMTerm] getName] eq "D" && [dict exists $domain [[$load getInst] getName]]} {
    lappend first_stages $name
  }
}

# swap
# SDFHx1 has only QN, like the DFFHQN that synthesis maps to, so D, CLK and
# QN keep their nets and the chains invert. SE goes to scan_en, SI is left
# open until the chains are stitched after placement. Flops with an
# asynchronous set or reset have no scan twin and stay plain.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFHQNx} $master]} {
    lappend kept "$name $master"
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  if {$name in $first_stages} {
    lappend kept "$name $master (synchronizer first stage)"
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, [llength $kept] kept plain"
foreach line [lsort $kept] {
  puts "scan: plain $line"
}

write_db $::env(STAGE_OUTPUT)
