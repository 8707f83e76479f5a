proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Nets below root, through buffers and inverters only, that reach flop clock
# pins directly. Clock gates end the walk, so that their branches are left out.
proc leaf_clock_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_tree_cell $master]} {
        foreach out [$inst getITerms] {
          set next [$out getNet]
          if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc nearest_leaf_net {root point} {
  lassign $point x y
  set best "NULL"
  set best_distance 0
  foreach net [leaf_clock_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 934 "No leaf of the tree below [$root getName] drives flops."
  }
  return $best
}

# New buffer on net, driving the given pins, placed at point (dbu) and left
# for detailed placement to legalise.
proc hang_on_tree {net iterms point cell name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $point x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tries each cell of cells on buffer and keeps the one whose late arrival at
# pin comes nearest target, among those within the slew limit.
proc size_to_arrival {buffer pin cells target slew_limit} {
  set best ""
  set best_gap ""
  foreach cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {[get_property $pin slew_max] <= $slew_limit && ($best_gap eq "" || $gap < $best_gap)} {
      set best $cell
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    set best [lindex $cells 0]
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return [get_property $pin arrival_max_rise]
}

# Delays the root of clock late_name until its mean register arrival at
# corner is within half a buffer of that of clock target_name, by a chain of
# buffers beside its port. Each buffer goes in right behind the port, and
# the arrivals are measured again after each.
proc balance_clock_root {late_name target_name corner cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $late_name]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [[$block getCoreArea] yMin]
  set port_net [[$bterm getNet] getName]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set gap [expr {[mean_clock_arrival $target_name $corner] - [mean_clock_arrival $late_name $corner]}]
  utl::info FLW 940 [format "%s arrives %.1f ps before %s at %s." $late_name $gap $target_name $corner]
  set count 0
  set step 0.0
  while {$gap > $step / 2 && $count < 40} {
    insert_buffer -buffer_cell $cell -net $port_net -location $location \
      -buffer_name ${late_name}_delay -net_name ${late_name}_delay
    estimate_parasitics -placement
    set left [expr {[mean_clock_arrival $target_name $corner] - [mean_clock_arrival $late_name $corner]}]
    set step [expr {$gap - $left}]
    set gap $left
    incr count
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    set left [expr {[mean_clock_arrival $target_name $name] - [mean_clock_arrival $late_name $name]}]
    utl::info FLW 942 [format "%d buffers at the root of %s; %s arrives %.1f ps before %s at %s." \
      $count $late_name $late_name $left $target_name $name]
  }
}
