# PARTITION INSERTION DELAY
# The view gives the partition's own tree at SS as the clock tree path of its
# clock pin.
set view_file [string map {CORNER ss} $::env(PARTITION_LIB)]
set view [open $view_file]
set text [read $view]
close $view
set paths [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text]
if {[llength $paths] == 0} {
  error "$view_file gives no clock tree path"
}
foreach {match value} $paths {
  set partition_inner [expr {max($partition_inner, $value)}]
}
puts [format "cts: partition tree %.1f ps by its view" $partition_inner]
