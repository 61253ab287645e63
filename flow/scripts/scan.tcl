source $::env(PROJECT_DIR)/flow/scripts/load.tcl
read_sdc $project_dir/constraints/${design}_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# synchronizer first stages
# A flop whose data comes from a flop of another clock, within a few gates
# (a reset synchronizer's test bypass sits on one such path), and whose
# output reaches exactly one flop through inverters or buffers, is the first
# stage of a synchronizer. It becomes a scan flop like any other, and its
# second stage is marked to follow it on the chain, so that the first stage
# still feeds its second stage and nothing else.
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

set leaders [dict create]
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
    dict set leaders [[$load getInst] getName] $name
  }
}

# swap
# SDFHx1 has only QN, like the DFFHQN that synthesis maps to, so D, CLK and
# QN keep their nets and the chains invert. SE goes to scan_en, SI is left
# open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set asynchronous {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx} $master]} {
    lappend asynchronous $inst
    continue
  }
  if {[regexp {^DFF} $master] && ![regexp {^DFFHQNx} $master]} {
    error "$name: no scan flop for $master"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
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

# flops with an asynchronous reset
# The kit has no scan flop with an asynchronous reset. A reset synchronizer's
# first stage loads a constant 1, so its scan multiplexer reduces to a NAND2
# of scan_en and the chain, whose free input is stitched after placement.
# The gate's name keeps clear of the stage* patterns of the SDC. The second
# stage already loads the first stage's output, so it follows the first
# stage on the chain and shifts through its own D.
set gated 0
foreach inst $asynchronous {
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    set base [regsub {\$.*} $name {}]
    set gate [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_$flavour] \
      [regsub {[^/]*$} $base {scan_gate_&}]]
    set gated_data [odb::dbNet_create $block [regsub {[^/]*$} $base {scan_data_&}]]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $gated_data
    [$gate findITerm Y] connect $gated_data
    [$gate findITerm A] connect $scan_enable
    if {[llength [$data getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $data
    }
    incr gated
    continue
  }
  set source $driver
  while {$source ne "" && [regexp {^(INV|BUF)} [[[$source getInst] getMaster] getName]]} {
    set source_net [[[$source getInst] findITerm A] getNet]
    set source ""
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
  }
  set leader [expr {$source eq "" ? "" : [[$source getInst] getName]}]
  if {$leader eq "" || [[$source getMTerm] getName] ne "QN" || ![dict exists $domain $leader] ||
      [dict get $domain $leader] ne [dict get $domain $name] ||
      [through_buffers [$source getNet]] ne [$inst findITerm D]} {
    error "$name: an asynchronous reset flop that is neither a synchronizer's first nor its second stage"
  }
  dict set leaders $name $leader
}

# second stages
# Each second stage carries the name of the flop that it follows on the chain.
dict for {follower leader} $leaders {
  odb::dbStringProperty_create [$block findInst $follower] scan_leader $leader
}
global_connect

puts "scan: $swapped flops swapped, $gated scan gates on reset flops, [dict size $leaders] second stages"
dict for {follower leader} $leaders {
  puts "scan: $follower follows $leader"
}

write_db $::env(STAGE_OUTPUT)
