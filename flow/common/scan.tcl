# SCAN FLOP SWAP
# ASAP7 has a scan twin only for the plain flops with QN. Flops with an
# asynchronous clear (the reset synchronizers) have none and stay off the
# chains.
proc swap_scan_flops {enable_port {skip_clocks {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master -> edge size flavor]} {
      continue
    }
    if {[llength $skip_clocks] > 0 && [clock_root [$inst findITerm CLK]] in $skip_clocks} {
      incr skipped
      continue
    }
    set twin [$db findMaster SDF${edge}${size}_$flavor]
    if {$twin eq "NULL"} {
      utl::error FLW 920 "No scan twin for $master."
    }
    # The twin has more pins, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 921 "Swapped $swapped flops for scan flops, left $skipped on [join $skip_clocks {, }] as they are."
  return $swapped
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No port $port."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate that drives a clock pin, through buffers and inverters, or ""
# for a flop on an ungated branch.
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SCAN STITCHING
# Flops are ordered by clock, then by clock gate, then along columns of
# band_um, up one column and down the next. The gates' groups follow each
# other in the same way by their centres, in columns of group_band_um. Within
# a group the flops share a gated branch of the tree, so a link there has
# little skew and needs no hold buffer. Stitched by place alone, two thirds of
# the links joined flops behind different gates, and most hold buffers of the
# slice stood on them. The sequence is cut into equal chains. A DLLx1 lockup
# latch on the launching clock goes where a chain changes clock, and each scan
# output is an AND with test_mode, so that it stays 0 in functional use.
proc stitch_scan_chains {args} {
  array set opt {-chains 3 -band_um 4.0 -group_band_um 20.0 -lockup DLLx1_ASAP7_75t_R \
                 -gate AND2x2_ASAP7_75t_R -test_port test_mode -record ""}
  array set opt $args
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($opt(-band_um) * $dbu)}]
  set group_band [expr {int($opt(-group_band_um) * $dbu)}]

  # FLOPS BY CLOCK AND CLOCK GATE
  set by_clock [dict create]
  set by_gate [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 923 "No clock port found for [$inst getName]."
    }
    set gate [list $root [clock_gate_of [$inst findITerm CLK]]]
    if {![dict exists $by_gate $gate]} {
      dict lappend by_clock $root $gate
    }
    lassign [inst_center $inst] x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    dict lappend by_gate $gate [list $column $key $inst $x $y]
  }
  set sizes [dict create]
  dict for {root gates} $by_clock {
    dict set sizes $root [lmap gate $gates { dict get $by_gate $gate }]
    dict set sizes $root [concat {*}[dict get $sizes $root]]
  }
  set clocks [lsort -command [list compare_clock_sizes $sizes] [dict keys $by_clock]]
  set sequence {}
  set groups 0
  foreach clock $clocks {
    set placed_gates {}
    foreach gate [dict get $by_clock $clock] {
      set members [dict get $by_gate $gate]
      set sum_x 0
      set sum_y 0
      foreach item $members {
        incr sum_x [lindex $item 3]
        incr sum_y [lindex $item 4]
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      set column [expr {$centre_x / $group_band}]
      set key [expr {$column % 2 == 0 ? $centre_y : -$centre_y}]
      lappend placed_gates [list $column $key $gate]
    }
    set placed_gates [lsort -integer -index 1 $placed_gates]
    foreach entry [lsort -integer -index 0 $placed_gates] {
      set sorted [lsort -integer -index 1 [dict get $by_gate [lindex $entry 2]]]
      foreach item [lsort -integer -index 0 $sorted] {
        lappend sequence [list [lindex $item 2] $clock]
      }
      incr groups
    }
  }

  # EQUAL CHAINS
  set total [llength $sequence]
  set chains {}
  set start 0
  for {set i 0} {$i < $opt(-chains)} {incr i} {
    set end [expr {($total * ($i + 1)) / $opt(-chains)}]
    lappend chains [keep_synchronizers_inside [lrange $sequence $start [expr {$end - 1}]]]
    set start $end
  }

  # WIRING
  set lockup_master [$db findMaster $opt(-lockup)]
  set gate_master [$db findMaster $opt(-gate)]
  set test_net [port_net $opt(-test_port)]
  set record {}
  set lockups 0
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set net [port_net "scan_in\[$i\]"]
    set previous_clock ""
    set previous_inst ""
    set elements {}
    foreach item [lindex $chains $i] {
      lassign $item inst clock
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${i}_$lockups"]
        $latch setLocation {*}[inst_center $previous_inst]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${i}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        lappend elements [list [$latch getName] $previous_clock lockup]
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      lappend elements [list [$inst getName] $clock flop]
      set previous_clock $clock
      set previous_inst $inst
    }
    set out_net [port_net "scan_out\[$i\]"]
    release_tie $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$i"]
    $gate setLocation {*}[inst_center $previous_inst]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $out_net
    lappend record [list $i $elements]
    utl::info FLW 924 "Chain $i: [llength $elements] elements."
  }
  global_connect
  utl::info FLW 925 "Stitched $total scan flops in $groups clock gate groups into [llength $chains] chains with $lockups lockup latches."
  if {$opt(-record) ne ""} {
    write_chain_record $opt(-record) $record
  }
}

proc compare_clock_sizes {by_clock a b} {
  set size_a [llength [dict get $by_clock $a]]
  set size_b [llength [dict get $by_clock $b]]
  if {$size_a != $size_b} {
    return [expr {$size_a > $size_b ? -1 : 1}]
  }
  return [string compare $a $b]
}

# A synchronizer's first stage must never end a chain or a stretch on one
# clock, where it would feed a port or a lockup latch: move it one place up.
proc keep_synchronizers_inside {chain} {
  for {set k [expr {[llength $chain] - 1}]} {$k > 0} {incr k -1} {
    lassign [lindex $chain $k] inst clock
    set last [expr {$k == [llength $chain] - 1}]
    if {!$last && [lindex $chain [expr {$k + 1}] 1] eq $clock} {
      continue
    }
    if {[string match *sync_stage1* [$inst getName]]} {
      set before [lindex $chain [expr {$k - 1}]]
      lset chain [expr {$k - 1}] [lindex $chain $k]
      lset chain $k $before
    }
  }
  return $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie cell, and a port buffer behind
# it, go once they drive nothing.
proc release_tie {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    remove_unloaded_tie $inst
  }
}

proc remove_unloaded_tie {inst} {
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return
    }
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![string match BUF* $master]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver ne ""} {
    remove_unloaded_tie $driver
  }
}

proc write_chain_record {path record} {
  set file [open $path w]
  puts $file "{\n  \"chains\": \["
  set chain_texts {}
  foreach chain $record {
    lassign $chain port elements
    set element_texts {}
    foreach element $elements {
      lassign $element name clock kind
      lappend element_texts "      {\"name\": \"[string map {\\ \\\\ \" \\\"} $name]\", \"clock\": \"$clock\", \"kind\": \"$kind\"}"
    }
    lappend chain_texts "    {\"chain\": $port, \"elements\": \[\n[join $element_texts ",\n"]\n    \]}"
  }
  puts $file [join $chain_texts ",\n"]
  puts $file "  \]\n}"
  close $file
}
