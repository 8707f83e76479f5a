# CROSSTALK BOUND ON ROUTED WIRES
# Sign-off grounds each coupling capacitance as it stands. The layout must
# also meet setup at the slow corner with every coupling taken twice and
# hold at the fast corner with none, so each round extracts the routed
# wires, writes both scaled copies, times each corner on its own copy and
# repairs. Every net whose pins changed, or that reaches a cell that is new,
# moved or resized, is then routed again.
set rounds $::env(BOUND_ROUNDS)
set setup_margin $::env(BOUND_SETUP_MARGIN)
set hold_margin $::env(BOUND_HOLD_MARGIN)
set work $::env(RESULTS_DIR)/bound
file mkdir $work
set block [ord::get_db_block]
set ::bound_extract_script [file join [file dirname [info script]] extract_open.tcl]
source $::env(BOUND_EFFORT_TCL)

# The router's own extraction grounds much of the coupling that sign-off's
# extractor keeps (28% of the slice's wire load in coupling against 53% on
# one layout), so the routed design goes to the open extractor as a DEF.
proc bound_parasitics {work} {
  write_def $work/routed.def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$work/routed.def EXTRACT_RULES=$::env(RCX_RULES) \
    EXTRACT_SPEF=$work/extracted.spef $::env(BOUND_EXTRACTOR) -no_splash -no_init -threads 1 \
    -exit $::bound_extract_script > $work/extract.log 2>@1
  foreach {name factor} {late 2 early 0} {
    exec $::env(BOUND_PYTHON) $::env(BOUND_SCALER) --spef $work/extracted.spef --factor $factor \
      --out $work/$name.spef
  }
  read_spef -corner $::env(BOUND_LATE_CORNER) $work/late.spef
  read_spef -corner $::env(BOUND_EARLY_CORNER) $work/early.spef
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

for {set round 1} {$round <= $rounds} {incr round} {
  bound_parasitics $work
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 961 [format "Bound round %d: setup %.1f ps at factor 2, hold %.1f ps at factor 0." \
    $round $setup $hold]
  report_checks -path_delay max -format end -group_path_count 20
  report_checks -path_delay min -format end -group_path_count 10
  if {($setup >= $setup_margin && $hold >= $hold_margin) || $round == $rounds} {
    break
  }

  # Repair
  set before [cell_states $block]
  set connected [net_pins $block]
  global_route -start_incremental
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  }

  # Only the cells that the repair added, moved or resized may move in
  # legalization.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Routed again: every net of a new, moved or resized cell, and every net
  # whose pins changed.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {![dict exists $connected $name] || [dict get $connected $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 962 "Bound round $round: $changed cells new or changed, [dict size $touched] nets routed again."
  global_route -end_incremental
  detailed_route {*}$::all_args
}
file delete $work/extracted.spef $work/routed.def
