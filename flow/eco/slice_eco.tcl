source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(ECO_CELLS)
source $::env(FLOW_DIR)/common/scan.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]

# The global router takes the routed start as it is, and later routes the
# changed nets alone.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# HELPERS

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "ECO: $name/$pin is not connected."
  }
  return [$iterm getNet]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Copies of a net behind buffers and inverters, with their polarity.
proc net_copies {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next_parity $parity
      } elseif {[regexp {^INV} $master]} {
        set next_parity [expr {1 - $parity}]
      } else {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      lappend found [list [$out getNet] $next_parity]
      lappend queue [list [$out getNet] $next_parity]
    }
  }
  return $found
}

# The copy of the wanted polarity with a sink nearest to a point.
proc nearest_copy {net parity x y} {
  set best ""
  set best_distance 1e18
  foreach item [net_copies $net] {
    lassign $item copy copy_parity
    if {$copy_parity != $parity} {
      continue
    }
    foreach iterm [$copy getITerms] {
      lassign [inst_xy [$iterm getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $copy
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "ECO: no copy of [$net getName] with polarity $parity."
  }
  return $best
}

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

# START STATE
# Every cell of the start is recorded with its place and status, so that the
# report can show that none moved.
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts $report "START [dict size $start_state] cells"

set prefix $::env(ECO_PREFIX)
set new_nets [dict create]
set touched_nets [dict create]

# TAPS
# Each port of the ECO logic goes to a pin of a register or clock gate whose
# name synthesis kept.
set snapshot_points {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend snapshot_points [inst_xy [find_inst "u_node.snapshot\[$bit\]\$_DFFE_PP_"]]
}
lassign [mean_xy $snapshot_points] snapshot_x snapshot_y

# The counter's gate hangs on the clock of the nearest existing counter gate.
set clock_gate ""
set clock_distance 1e18
for {set counter 0} {$counter < 6} {incr counter} {
  set gate [find_inst "u_regs.g_counter\[$counter\].u_gate.u_icg"]
  lassign [inst_xy $gate] x y
  set distance [expr {abs($x - $snapshot_x) + abs($y - $snapshot_y)}]
  if {$distance < $clock_distance} {
    set clock_distance $distance
    set clock_gate $gate
  }
}

set wait_anchor [mean_xy [list [inst_xy [find_inst u_issue.u_pend_gate.u_icg]] \
                            [inst_xy [find_inst {u_scoreboard.alloc_q$_SDFF_PP0_}]]]]

# tap: port -> {net anchor_point}
set tap [dict create]
dict set tap clk [list [[$clock_gate findITerm CLK] getNet] [inst_xy $clock_gate]]
dict set tap request_enable [list [pin_net u_issue.u_pend_gate.u_icg ENA] [inst_xy [find_inst u_issue.u_pend_gate.u_icg]]]
dict set tap alloc_next [list [pin_net {u_scoreboard.alloc_q$_SDFF_PP0_} D] [inst_xy [find_inst {u_scoreboard.alloc_q$_SDFF_PP0_}]]]
dict set tap access_n [list [pin_net {u_node.valid_q$_SDFF_PP0_} QN] [inst_xy [find_inst {u_node.valid_q$_SDFF_PP0_}]]]
dict set tap shadow_write_n [list [pin_net {u_node.shadow_write$_DFFE_PP_} QN] [inst_xy [find_inst {u_node.shadow_write$_DFFE_PP_}]]]
for {set bit 0} {$bit < 6} {incr bit} {
  set flop "u_node.shadow_addr\[$bit\]\$_DFFE_PP_"
  dict set tap "shadow_addr_n\[$bit\]" [list [pin_net $flop QN] [inst_xy [find_inst $flop]]]
}

# The snapshot's D pins are cut: the old load value goes into the ECO logic
# and its output drives the pin.
set cut_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop "u_node.snapshot\[$bit\]\$_DFFE_PP_"
  dict set tap "snapshot_in\[$bit\]" [list [pin_net $flop D] [inst_xy [find_inst $flop]]]
  lappend cut_pins [list $flop "snapshot_out\[$bit\]"]
}

# Reset, test mode and scan enable come from their nearest copy of the right
# polarity. The synchronizer's QN is the active-high reset.
set reset_root [pin_net {u_core_reset.stage[1]$_DFF_PN0_} QN]
dict set tap reset [list [nearest_copy $reset_root 0 {*}$wait_anchor] none]
dict set tap test_mode [list [nearest_copy [$block findNet test_mode] 0 {*}[inst_xy $clock_gate]] none]
set scan_enable [nearest_copy [$block findNet scan_en] 0 $snapshot_x $snapshot_y]

# The issue request is a critical net into u_pend_gate's enable, so it is
# tapped through a small buffer placed beside the gate: one pin and a short
# stub on the net, where a direct tap cost it 15 ps.
set tap_buffers {}
foreach port $::env(ECO_BUFFERED_TAPS) {
  lassign [dict get $tap $port] net anchor
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_BUFFER)] "${prefix}tap_$port"]
  set tapped [odb::dbNet_create $block "${prefix}net_tap_$port"]
  $tapped setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  dict set touched_nets [$net getName] $net
  dict set new_nets "tap_$port" $tapped
  lappend tap_buffers [list $buffer $anchor]
  dict set tap $port [list $tapped {}]
}

foreach port [dict keys $tap] {
  puts $report "TAP $port [[lindex [dict get $tap $port] 0] getName]"
}
foreach item $eco_ports {
  lassign $item port direction
  if {$direction eq "input" && ![dict exists $tap $port]} {
    utl::error FLW 953 "ECO: input $port has no tap."
  }
}

# NEW CELLS
# Registers and the clock gate take the names that synthesis of the patched
# RTL gives them, gates and nets a prefix of their own. Flops come in as
# their scan twins, like every flop of the slice.
set new_insts {}
set outputs [dict create]

proc eco_net {name} {
  upvar #0 tap tap new_nets new_nets touched_nets touched_nets block block prefix prefix
  if {[dict exists $tap $name]} {
    set net [lindex [dict get $tap $name] 0]
    dict set touched_nets [$net getName] $net
    return $net
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "${prefix}net_[string map {[ _ ] _ $ _} $name]"]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set flops {}
foreach cell $eco_cells {
  lassign $cell name master pins
  # Brackets inside a name are escaped in the database, as in every
  # register name that the flow read from the netlist. Unescaped, the
  # extracted parasitics of the flops' pins were not found again.
  if {[regexp {\$_} $name] || [string match *u_icg $name]} {
    set inst_name [string map {[ \\[ ] \\]} "$::env(ECO_SCOPE).$name"]
  } else {
    set inst_name "${prefix}$name"
  }
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
    set master SDFH${size}_$flavor
  }
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 954 "ECO: no master $master."
  }
  set inst [odb::dbInst_create $block $db_master $inst_name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_enable
    lappend flops $inst
  }
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
}
foreach item $cut_pins {
  lassign $item flop port
  set iterm [[find_inst $flop] findITerm D]
  $iterm disconnect
  $iterm connect [eco_net $port]
}

# GATED CLOCK
# The counter's 32 flops get their clock through a buffer of the tree's
# kind, as each counter of release 1.0 does. Straight from the gate, the
# clock's slew at the flops was 377 ps.
set wait_gate [find_inst "$::env(ECO_SCOPE).u_wait_gate.u_icg"]
set gated [[$wait_gate findITerm GCLK] getNet]
set clock_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] "${prefix}clkbuf"]
set buffered [odb::dbNet_create $block "${prefix}net_gated_clock"]
$buffered setSigType CLOCK
$gated setSigType CLOCK
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$clock_buffer findITerm A] connect $gated
[$clock_buffer findITerm Y] connect $buffered
[$clock_buffer findITerm VDD] connect $vdd
[$clock_buffer findITerm VSS] connect $vss
lappend new_insts $clock_buffer
dict set new_nets gated_clock $buffered

# wait_q takes its clock beside alloc_q, whose D it follows one gate later.
# The leaf of the counters' gates comes about 115 ps earlier, which the grant
# from the free-entry picker does not leave. Both leaves are behind the same
# root gate.
set alloc_flop [find_inst {u_scoreboard.alloc_q$_SDFF_PP0_}]
set wait_flop [find_inst "$::env(ECO_SCOPE).wait_q\$_SDFF_PP0_"]
if {[clock_gate_of [$alloc_flop findITerm CLK]] ne [clock_gate_of [$clock_gate findITerm CLK]]} {
  utl::error FLW 957 "ECO: alloc_q and the counters' gates are behind different clock gates."
}
set wait_clock [[$alloc_flop findITerm CLK] getNet]
[$wait_flop findITerm CLK] disconnect
[$wait_flop findITerm CLK] connect $wait_clock
dict set touched_nets [$wait_clock getName] $wait_clock

# PLACEMENT
# Each new cell goes to the mean of the pins that it connects to, repeated
# over its new neighbours until the places settle. Nets with many sinks
# (reset, test mode, scan enable, the clock) only pull through their anchor.
foreach item $tap_buffers {
  lappend new_insts [lindex $item 0]
}
puts $report "ADDED [llength $new_insts] cells, [llength $flops] of them flops"
set place [dict create]
foreach inst $new_insts {
  dict set place [$inst getName] [list $snapshot_x $snapshot_y]
}
foreach item $tap_buffers {
  dict set place [[lindex $item 0] getName] [lindex $item 1]
}
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set anchor ""
      dict for {port item} $tap {
        if {[lindex $item 0] eq $net} {
          set anchor [lindex $item 1]
        }
      }
      if {$anchor eq "none"} {
        continue
      }
      if {$anchor ne ""} {
        lappend points $anchor
        continue
      }
      if {$net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $place [$other_inst getName]]} {
          lappend points [dict get $place [$other_inst getName]]
        } elseif {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE" &&
                  [$other_inst getPlacementStatus] ne "UNPLACED"} {
          lappend points [inst_xy $other_inst]
        }
      }
    }
    if {[lsearch -exact -index 0 $tap_buffers $inst] >= 0} {
      dict set next [$inst getName] [dict get $place [$inst getName]]
    } elseif {[llength $points] > 0} {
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
proc place_new {insts} {
  upvar #0 place place removed_fill removed_fill block block start_state start_state
  set fill_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend fill_cells $inst
    }
  }
  foreach inst $insts {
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
    if {[lsearch -exact $insts $inst] < 0} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $insts {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement -verbose
  foreach item $held {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
}
place_new $new_insts
puts $report "FILL REMOVED [llength $removed_fill]"

foreach inst $new_insts {
  lassign [inst_xy $inst] x y
  lassign [dict get $place [$inst getName]] want_x want_y
  puts $report [format "CELL %s %s at %.2f %.2f, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {(abs($x - $want_x) + abs($y - $want_y)) / $dbu}]]
}

# SCAN
# Each new flop takes the scan enable copy nearest to it. The flops join the
# chain at the link between two clk_core flops nearest to them, in order of
# place from the link's first flop.
foreach inst $flops {
  lassign [inst_xy $inst] x y
  set enable [nearest_copy [$block findNet scan_en] 0 $x $y]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable
  dict set touched_nets [$enable getName] $enable
}

proc scan_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flop_points {}
foreach inst $flops {
  lappend flop_points [inst_xy $inst]
}
lassign [mean_xy $flop_points] centre_x centre_y
set successor ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} {
    continue
  }
  lassign [inst_xy $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance >= $best_distance || [clock_root [$inst findITerm CLK]] ne "clk_core"} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "" || [lsearch -exact $flops $source] >= 0 || [clock_root [$source findITerm CLK]] ne "clk_core"} {
    continue
  }
  lassign [inst_xy $source] source_x source_y
  set distance [expr {$distance + abs($source_x - $centre_x) + abs($source_y - $centre_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set successor $inst
  }
}
if {$successor eq ""} {
  utl::error FLW 955 "ECO: no chain link between two clk_core flops."
}
set link_net [[$successor findITerm SI] getNet]
dict set touched_nets [$link_net getName] $link_net

set remaining $flops
lassign [inst_xy [scan_source [$successor findITerm SI]]] from_x from_y
set order {}
while {[llength $remaining] > 0} {
  set best ""
  set best_distance 1e18
  foreach inst $remaining {
    lassign [inst_xy $inst] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  lassign [inst_xy $best] from_x from_y
}

[$successor findITerm SI] disconnect
set previous $link_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
[$successor findITerm SI] connect $previous
puts $report "SCAN [llength $order] flops after [[scan_source [[lindex $order 0] findITerm SI]] getName], before [$successor getName]"

# HOLD ON THE SCAN LINKS
# A link from a counter flop, clocked behind the new gate, into a flop on an
# earlier leaf is launched late. Sign-off read 2 and 4 ps of hold on the two
# such links, so each gets a buffer beside the flop that it feeds.
set chain [concat $order [list $successor]]
set hold_buffers {}
for {set index 1} {$index < [llength $chain]} {incr index} {
  set launch [lindex $chain [expr {$index - 1}]]
  set capture [lindex $chain $index]
  if {$launch eq $wait_flop || $capture ne $wait_flop && $capture ne $successor} {
    continue
  }
  set link [[$capture findITerm SI] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_HOLD_BUFFER)] "${prefix}hold_$index"]
  set delayed [odb::dbNet_create $block "${prefix}net_hold_$index"]
  $delayed setSigType SIGNAL
  [$capture findITerm SI] disconnect
  [$capture findITerm SI] connect $delayed
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $delayed
  [$buffer findITerm VDD] connect $vdd
  [$buffer findITerm VSS] connect $vss
  dict set new_nets "hold_$index" $delayed
  dict set touched_nets [$link getName] $link
  dict set place [$buffer getName] [inst_xy $capture]
  lappend hold_buffers $buffer
  lappend new_insts $buffer
}
place_new $hold_buffers
puts $report "HOLD BUFFERS [llength $hold_buffers], ADDED [llength $new_insts] cells in all"

# ROUTING
# The changed nets lose their wires and are routed again with the new ones.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [dict values $new_nets] {
  dict set touched_nets [$net getName] $net
}
foreach net [dict values $touched_nets] {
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
  utl::error FLW 956 "ECO: $moved start cells moved and $removed removed."
}

write_db $::env(ECO_ODB)
