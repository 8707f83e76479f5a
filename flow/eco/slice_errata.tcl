source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(ECO_CELLS)
source $::env(FLOW_DIR)/common/scan.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# QUERIES

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "ECO: $name/$pin is not connected."
  }
  return [$iterm getNet]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Signal input pins on a net, scan inputs left out.
proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The copy of a net behind buffers and inverters that has the wanted
# polarity and a sink nearest to a point.
proc nearest_copy {net parity x y} {
  set best $net
  set best_distance 1e18
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current current_parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$current_parity == $parity} {
        lassign [inst_xy [$iterm getInst]] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $current
        }
      }
      if {[[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $current_parity]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {1 - $current_parity}]]
      }
    }
  }
  return $best
}

set touched_nets [dict create]
proc touch {net} {
  upvar #0 touched_nets touched_nets
  dict set touched_nets [$net getName] $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
  upvar #0 report report
  puts $report "PIN [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# START STATE
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts $report "START [dict size $start_state] cells"

# TAPS
# The scoreboard's bitmap, its allocation register and its clock, and the
# reset copy nearest to that register.
set alloc_flop [find_inst {u_scoreboard.alloc_q$_SDFF_PP0_}]
set release_flop [find_inst {u_scoreboard.release_q$_SDFF_PP0_}]
set alloc_xy [inst_xy $alloc_flop]
set tap [dict create]
dict set tap clk [pin_net {u_scoreboard.alloc_q$_SDFF_PP0_} CLK]
dict set tap alloc_q_n [pin_net {u_scoreboard.alloc_q$_SDFF_PP0_} QN]
for {set entry 0} {$entry < 64} {incr entry} {
  dict set tap "busy_n\[$entry\]" [pin_net "u_scoreboard.busy\[$entry\]\$_SDFF_PP0_" QN]
}
set reset_root [pin_net {u_core_reset.stage[1]$_DFF_PN0_} QN]
dict set tap reset [nearest_copy $reset_root 0 {*}$alloc_xy]
foreach item $eco_ports {
  lassign $item port direction
  if {$direction eq "input" && ![dict exists $tap $port]} {
    utl::error FLW 962 "ECO: input $port has no tap."
  }
}

# NEW CELLS
# Registers take the names that synthesis of the patched RTL gives them, in
# the scoreboard. Gates and nets take a prefix of their own. Flops come in as
# their scan twins, like every flop of the slice.
set new_nets [dict create]
proc eco_net {name} {
  upvar #0 tap tap new_nets new_nets block block prefix prefix
  if {[dict exists $tap $name]} {
    touch [dict get $tap $name]
    return [dict get $tap $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "${prefix}net_[string map {[ _ ] _ $ _} $name]"]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

proc new_cell {master name} {
  upvar #0 db db block block vdd vdd vss vss
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 963 "ECO: no master $master."
  }
  set inst [odb::dbInst_create $block $db_master $name]
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  return $inst
}

set new_insts {}
set flops {}
set scan_enable [nearest_copy [$block findNet scan_en] 0 {*}$alloc_xy]
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[regexp {\$_} $name]} {
    set inst_name [string map {[ \\[ ] \\]} "$::env(ECO_SCOPE).$name"]
  } else {
    set inst_name "${prefix}$name"
  }
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
    set master SDFH${size}_$flavor
  }
  set inst [new_cell $master $inst_name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_enable
    touch $scan_enable
    lappend flops $inst
  }
}
set full [eco_net full]
set alloc_late_n [eco_net alloc_late_q_n]

# BUSY COUNT
# The adder takes the late allocation in place of alloc_q. alloc_q's other
# loads are the idle term, which release_q's inverted output also feeds, and
# the scan link.
set adder_pins {}
foreach iterm [sink_pins [dict get $tap alloc_q_n]] {
  set shared 0
  foreach other [sink_pins [pin_net {u_scoreboard.release_q$_SDFF_PP0_} QN]] {
    if {[$other getInst] eq [$iterm getInst]} {
      set shared 1
    }
  }
  if {!$shared && [lsearch -exact $new_insts [$iterm getInst]] < 0} {
    lappend adder_pins $iterm
  }
}
if {[llength $adder_pins] != 1} {
  utl::error FLW 964 "ECO: expected one adder load on alloc_q, found [llength $adder_pins]."
}
foreach iterm $adder_pins {
  reconnect $iterm $alloc_late_n
}

# ENTRY WAIT
# wait_q's D gate took the issue request (through its tap buffer beside the
# pend gate) and the next alloc_q. It now takes the full scoreboard through
# the same buffer, and the next final_q in place of the next alloc_q. The
# final decision is a critical net into final_q, so it is tapped through a
# small buffer placed beside that register.
set wait_gate [driver_of [pin_net "$::env(ECO_SCOPE_WAIT).wait_q\$_SDFF_PP0_" D]]
set alloc_next [pin_net {u_scoreboard.alloc_q$_SDFF_PP0_} D]
set request_buffer [find_inst "$::env(ECO_REQUEST_TAP)"]
set final_flop [find_inst {u_compare.final_q$_SDFF_PP0_}]
set final_next [pin_net {u_compare.final_q$_SDFF_PP0_} D]

set gate_pin ""
foreach iterm [$wait_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $alloc_next} {
    set gate_pin $iterm
  }
}
if {$gate_pin eq ""} {
  utl::error FLW 965 "ECO: wait_q's D gate does not take alloc_q's D."
}
set final_buffer [new_cell $::env(ECO_TAP_BUFFER) "${prefix}tap_final"]
set final_tapped [odb::dbNet_create $block "${prefix}net_tap_final"]
$final_tapped setSigType SIGNAL
[$final_buffer findITerm A] connect $final_next
[$final_buffer findITerm Y] connect $final_tapped
touch $final_next
dict set new_nets tap_final $final_tapped
reconnect $gate_pin $final_tapped
reconnect [$request_buffer findITerm A] $full

# ID
# Revision 2 sets bit 9 of ID where revision 1 set bit 8. The gate that adds
# the ID bit and the plain gate of the next bit trade their wait-count and
# load-value inputs and their snapshot registers.
proc wait_count_pin {gate bit} {
  set count_n [pin_net "u_regs.wait_count\[$bit\]\$_SDFFE_PP0P_" QN]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [regexp {^INV} [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] eq $count_n} {
      return $iterm
    }
  }
  utl::error FLW 966 "ECO: no wait-count input of bit $bit at [$gate getName]."
}

proc load_value_pin {gate} {
  upvar #0 id_prefix id_prefix
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match "${id_prefix}*" [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  utl::error FLW 967 "ECO: no load-value input at [$gate getName]."
}

set id_prefix $::env(ECO_ID_PREFIX)
set id_low $::env(ECO_ID_FROM)
set id_high [expr {$id_low + 1}]
set snapshot_low [find_inst "u_node.snapshot\[$id_low\]\$_DFFE_PP_"]
set snapshot_high [find_inst "u_node.snapshot\[$id_high\]\$_DFFE_PP_"]
set id_gate [driver_of [[$snapshot_low findITerm D] getNet]]
set plain_gate [driver_of [[$snapshot_high findITerm D] getNet]]
set id_count [wait_count_pin $id_gate $id_low]
set plain_count [wait_count_pin $plain_gate $id_high]
set id_load [load_value_pin $id_gate]
set plain_load [load_value_pin $plain_gate]
set count_low [$id_count getNet]
set count_high [$plain_count getNet]
set load_low [$id_load getNet]
set load_high [$plain_load getNet]
set out_low [[$snapshot_low findITerm D] getNet]
set out_high [[$snapshot_high findITerm D] getNet]
reconnect $id_count $count_high
reconnect $plain_count $count_low
reconnect $id_load $load_high
reconnect $plain_load $load_low
reconnect [$snapshot_low findITerm D] $out_high
reconnect [$snapshot_high findITerm D] $out_low

# PLACEMENT
# Each new cell goes to the mean of the pins that it connects to, repeated
# until the places settle. The tap buffer stands beside final_q, and the
# reset, scan enable and clock pull through the allocation register.
proc mean_xy {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

lappend new_insts $final_buffer
set place [dict create]
foreach inst $new_insts {
  dict set place [$inst getName] $alloc_xy
}
dict set place [$final_buffer getName] [inst_xy $final_flop]
set pull_through [list [dict get $tap clk] [dict get $tap reset] $scan_enable]
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    if {$inst eq $final_buffer} {
      dict set next [$inst getName] [dict get $place [$inst getName]]
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[lsearch -exact $pull_through $net] >= 0} {
        lappend points $alloc_xy
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $place [$other_inst getName]]} {
          lappend points [dict get $place [$other_inst getName]]
        } elseif {[$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
          lappend points [inst_xy $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set next [$inst getName] [mean_xy $points]
    } else {
      dict set next [$inst getName] [dict get $place [$inst getName]]
    }
  }
  set place $next
}

# Fill and decap cells nearest to each new cell give up one and a half times
# its width, so that the placer finds sites beside it. Every other cell is
# locked while the placer legalizes the new ones.
set removed_fill {}
set fill_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fill_cells $inst
  }
}
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  set need [expr {1.5 * [[$inst getMaster] getWidth]}]
  set ranked {}
  foreach fill $fill_cells {
    lassign [inst_xy $fill] fill_x fill_y
    lappend ranked [list [expr {abs($fill_x - $x) + 4.0 * abs($fill_y - $y)}] $fill]
  }
  set freed 0
  foreach item [lsort -real -index 0 $ranked] {
    if {$freed >= $need} {
      break
    }
    set fill [lindex $item 1]
    incr freed [[$fill getMaster] getWidth]
    lappend removed_fill [$fill getName]
    set fill_cells [lsearch -all -inline -not -exact $fill_cells $fill]
    odb::dbInst_destroy $fill
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach item $held {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
puts $report "ADDED [llength $new_insts] cells, [llength $flops] of them flops; FILL REMOVED [llength $removed_fill]"
foreach inst $new_insts {
  lassign [inst_xy $inst] x y
  puts $report [format "CELL %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# SCAN
# The new flop joins the chain at the link between two clk_core flops
# nearest to it, and takes the scan enable copy nearest to it.
proc scan_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

foreach flop $flops {
  lassign [inst_xy $flop] flop_x flop_y
  set enable [nearest_copy [$block findNet scan_en] 0 $flop_x $flop_y]
  reconnect [$flop findITerm SE] $enable
  set successor ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} {
      continue
    }
    lassign [inst_xy $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance >= $best_distance || [clock_root [$inst findITerm CLK]] ne "clk_core"} {
      continue
    }
    set source [scan_source [$inst findITerm SI]]
    if {$source eq "" || [lsearch -exact $flops $source] >= 0 || [clock_root [$source findITerm CLK]] ne "clk_core"} {
      continue
    }
    lassign [inst_xy $source] source_x source_y
    set distance [expr {$distance + abs($source_x - $flop_x) + abs($source_y - $flop_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set successor $inst
    }
  }
  if {$successor eq ""} {
    utl::error FLW 968 "ECO: no chain link between two clk_core flops."
  }
  set link [[$successor findITerm SI] getNet]
  reconnect [$flop findITerm SI] $link
  reconnect [$successor findITerm SI] [[$flop findITerm QN] getNet]
  puts $report "SCAN [$flop getName] after [[scan_source [$flop findITerm SI]] getName], before [$successor getName]"
}

# ROUTING
# The changed nets lose their wires and are routed again with the new ones.
foreach net [dict values $new_nets] {
  touch $net
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "NET [$net getName] [llength [$net getITerms]] pins"
}
puts $report "REROUTED [dict size $touched_nets] nets"

global_route -end_incremental -congestion_report_file $::env(ECO_WORK)/congestion.rpt
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -or_seed 1 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# MOVED CELLS
set moved 0
set removed 0
dict for {name state} $start_state {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $removed_fill $name] < 0} {
      incr removed
      puts $report "REMOVED $name"
    }
    continue
  }
  if {[$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1]} {
    incr moved
    puts $report "MOVED $name"
  }
}
puts $report "MOVED $moved cells, REMOVED $removed cells besides fill"
close $report
if {$moved > 0 || $removed > 0} {
  utl::error FLW 969 "ECO: $moved start cells moved and $removed removed."
}

write_db $::env(ECO_ODB)
