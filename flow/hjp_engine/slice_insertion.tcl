# Insertion delay of a slice clock pin from the slice's timing view: the mean
# of its min and max clock tree paths for a rising edge, at the given slew.
proc slice_insertion { lib_file pin slew } {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 30 "no pin $pin in $lib_file"
  }
  set delays {}
  foreach kind { min_clock_tree_path max_clock_tree_path } {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {cell_rise\((\w+)\)} $text -> template
    regexp -start $at {values\("([^"]+)"\)} $text -> values
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for { set i 1 } { $i < [llength $index] } { incr i } {
      set low [lindex $index [expr { $i - 1 }]]
      set high [lindex $index $i]
      if { $slew <= $high } {
        set share [expr { ($slew - $low) / ($high - $low) }]
        set delay [expr { [lindex $values [expr { $i - 1 }]] * (1 - $share) + [lindex $values $i] * $share }]
        break
      }
    }
    lappend delays $delay
  }
  return [expr { ([lindex $delays 0] + [lindex $delays 1]) / 2 }]
}
