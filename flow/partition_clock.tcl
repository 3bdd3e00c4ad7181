# PARTITION INSERTION DELAY
# The view gives the partition's own tree at SS as the clock tree path of its
# clock pin, a table over the slew at that pin. It is read at 20 ps, about
# what the pin's own leaf gives.
set view_file [string map {CORNER ss} $::env(PARTITION_LIB)]
set view [open $view_file]
set text [read $view]
close $view
set pin_slew 20.0
if {![regexp {max_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
  error "$view_file gives no clock tree path"
}
set values [split [string map {" " ""} $values] ,]
if {$template eq "scalar"} {
  set partition_inner [lindex $values 0]
} else {
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "$view_file has no index for $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set partition_inner [lindex $values end]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$pin_slew <= $high} {
      set share [expr {($pin_slew - $low) / ($high - $low)}]
      set partition_inner [expr {[lindex $values [expr {$i - 1}]] * (1.0 - $share) + [lindex $values $i] * $share}]
      break
    }
  }
}
puts [format "cts: partition tree %.1f ps by its view" $partition_inner]
