set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set out_dir $::env(FLAT_OUT)
set instance [expr {[info exists ::env(FLAT_INSTANCE)] ? $::env(FLAT_INSTANCE) : ""}]
file mkdir $out_dir

# DESIGN
# OpenROAD links the netlist against the LEF masters, and the port budgets'
# helper leaves out the masters that are blocks, so the LEFs come first.
foreach file $::env(FLAT_LEFS) {
  read_lef $file
}
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}
# A level timed alone reads the partition's views, which are named by the
# corner in lower case (hvn_switched_ss.lib).
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : ""}]
foreach file $views {
  read_liberty [string map [list CORNER [string tolower $corner]] $file]
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $top

# PARASITICS
# OpenROAD links the levels as one flat netlist, in which the partition's
# cells and nets are named u_switched/NAME. Its hierarchical link drops the
# parasitics of every net that crosses the partition's edge, so the
# partition's SPEF is joined into the top's here, each edge net as one. A name
# may hold CORNER where each corner has its own extraction.
set top_spef [string map [list CORNER $corner] $::env(FLAT_SPEF)]
set spef_files $top_spef
set timed_spef $top_spef
if {$instance ne ""} {
  set instance_spef [string map [list CORNER $corner] $::env(FLAT_INSTANCE_SPEF)]
  lappend spef_files $instance_spef
  set timed_spef $out_dir/flat.spef
  exec python3 [file join [file dirname [info script]] stitch_spef.py] --parent $top_spef --block $instance_spef \
    --instance $instance --output $timed_spef --edge $out_dir/edge_pins.txt >@ stdout
}
read_spef $timed_spef

# CONSTRAINTS
# The SDC is read behind the parasitics, since its port budgets count from
# the register nearest the mean clock arrival, which only extracted wires
# place right. The SPEF is then read again, as in the routed timing step.
set ::env(HVN_MODE) $mode
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $timed_spef

# REPORTS
set summary [open $out_dir/summary.txt w]
proc note {text} {
  global summary
  puts $summary $text
  puts $text
}

# Timers differ in how they capture output, so every report goes to a file
# and is read back from there.
proc read_report {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set annotation [read_report $out_dir/annotation.rpt]
# A driver whose net reaches nothing (an old scan output left by restitching)
# has no parasitics to miss.
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads]} {
    incr unannotated
  } else {
    incr dangling
  }
}
if {![regexp {Found \d+} $annotation]} {
  set unannotated -1
}

check_setup -verbose > $out_dir/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_end.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

# Paths that cross the partition's edge, or the ports when a level is timed alone.
if {$instance ne ""} {
  set edge_pins {}
  foreach name [split [string trim [read_report $out_dir/edge_pins.txt]] "\n"] {
    lappend edge_pins [get_pins $name]
  }
  set selections [list [list -through $edge_pins]]
} else {
  set selections [list [list -from [all_inputs]] [list -to [all_outputs]]]
}
set paths $::env(FLAT_PATHS)

# Endpoints of a report in end format, worst slack first.
proc endpoints_of {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+).*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
      lappend found [list $slack $endpoint]
    }
  }
  return [lsort -real -index 0 $found]
}

set crossing [dict create]
foreach {side delay} {setup max hold min} {
  file delete $out_dir/crossing_$side.rpt $out_dir/crossing_${side}_end.rpt
  foreach selection $selections {
    report_checks -path_delay $delay {*}$selection -group_path_count $paths -format end >> $out_dir/crossing_${side}_end.rpt
    report_checks -path_delay $delay {*}$selection -group_path_count $paths -fields {slew cap fanout} -digits 1 \
      >> $out_dir/crossing_$side.rpt
  }
  dict set crossing $side [endpoints_of [read_report $out_dir/crossing_${side}_end.rpt]]
}

# FIGURES
# Figures are in ps, the time unit of the first Liberty file read, which the
# constraints use too.
set flat [dict create]
dict set flat setup [worst_slack -max]
dict set flat hold [worst_slack -min]
set tns [dict create setup [total_negative_slack -max] hold [total_negative_slack -min]]

# Each level's own slack for this corner, from its sign-off report (ns) or
# its stage report (ps). A stage report gives setup at SS and hold at FF in
# the functional mode only.
# A sign-off report must have timed the layout whose netlist is timed here,
# which it names with its hash among its inputs. Each level may offer several
# reports, and the first that serves is taken.
proc own_slack {file level_mode side layout} {
  global corner
  if {![file readable $file]} {
    error "$file cannot be read"
  }
  set text [read_report $file]
  if {[file extension $file] eq ".json"} {
    # Not every timer here has a JSON reader, so a cut file is caught by its end.
    if {[string index [string trim $text] end] ne "\}"} {
      error "$file is not a whole report"
    }
    if {$layout ne "-"} {
      set key [string map {\\ \\\\ . \\. [ \\[ ] \\] ( \\( ) \\) + \\+ * \\* ? \\? $ \\$ ^ \\^ | \\|} $layout]
      if {![regexp "\"$key\":\\s*\"(\[0-9a-f\]+)\"" $text -> hash]} {
        error "$file did not time $layout"
      }
      if {[lindex [exec sha256sum $layout] 0] ne $hash} {
        error "$file timed an earlier $layout"
      }
    }
    set name ${side}_slack_${level_mode}_${corner}_ns
    if {[regexp "\"$name\":\\s*(-?\[0-9\]\[0-9.eE+-\]*)" $text -> value]} {
      return [expr {1000.0 * $value}]
    }
    error "$file has no $name"
  }
  set found ""
  if {$level_mode eq "func" && $side eq "setup" && $corner eq "SS"} {
    foreach {match value} [regexp -all -inline -line {^== (?:setup ss: worst|worst slack) (-?[0-9.]+) ps} $text] {
      set found $value
    }
  } elseif {$level_mode eq "func" && $side eq "hold" && $corner eq "FF"} {
    foreach {match value} [regexp -all -inline -line {^== hold ff: worst (-?[0-9.]+) ps} $text] {
      set found $value
    }
  }
  if {$found eq ""} {
    error "$file has no $side slack for mode $level_mode at $corner"
  }
  return $found
}

set margin [dict create setup $::env(FLAT_SETUP_MARGIN_PS) hold $::env(FLAT_HOLD_MARGIN_PS)]
set faults {}

# A level timed alone only gives its figures to the flat sessions. Its slack
# may be negative here, since sign-off judges it, but it must be timed whole.
set figures_file [expr {[info exists ::env(FLAT_FIGURES)] ? $::env(FLAT_FIGURES) : ""}]

note "flat timing of $top, mode $mode, corner $corner"
foreach file [concat $::env(FLAT_NETLISTS) $spef_files] {
  note "input $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1])"
}
foreach {level level_mode files layout} $::env(FLAT_REFERENCES) {
  foreach file $files {
    if {[file readable $file]} {
      note "reference $level $level_mode $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1])"
    }
  }
}
if {$dangling} {
  note "$dangling drivers without parasitics reach no load and are left out"
}
if {$unannotated != 0} {
  lappend faults "$unannotated loaded drivers have no or partial parasitics (annotation.rpt)"
}
if {![llength $::env(FLAT_REFERENCES)] && $figures_file eq ""} {
  lappend faults "no level's own slack is given to compare with"
}
foreach side {setup hold} {
  set value [dict get $flat $side]
  set own ""
  set sources {}
  set complete 1
  foreach {level level_mode files layout} $::env(FLAT_REFERENCES) {
    set reasons {}
    foreach file $files {
      if {![catch {own_slack $file $level_mode $side $layout} figure]} {
        break
      }
      lappend reasons $figure
    }
    if {[llength $reasons] == [llength $files]} {
      lappend faults "$side: no reference for $level, [join $reasons {; }]"
      set complete 0
      continue
    }
    lappend sources "$level [format %.1f $figure]"
    if {$own eq "" || $figure < $own} {
      set own $figure
    }
  }
  if {$own eq ""} {
    set complete 0
  }
  set line [format "%-5s worst %8.1f ps  tns %10.1f ps" $side $value [dict get $tns $side]]
  set edge [dict get $crossing $side]
  if {[llength $edge]} {
    append line [format "  edge %8.1f ps" [lindex $edge 0 0]]
  } else {
    append line "  edge     none"
  }
  if {$own ne ""} {
    append line [format "  levels %8.1f ps (%s)" $own [join $sources ", "]]
  }
  note $line
  foreach endpoint [lrange $edge 0 2] {
    note [format "      edge %8.1f ps at %s" {*}$endpoint]
  }
  if {$value > 1e6} {
    lappend faults "$side: no path is timed"
  } elseif {$value < 0 && $figures_file eq ""} {
    lappend faults [format "%s: flat slack %.1f ps is negative" $side $value]
  }
  # Flat slack above the levels' own is the port budgets' pessimism, since a
  # budget stands for any context. Only the other way round did a level's
  # view or budget hide a miss.
  if {$complete && $own - $value > [dict get $margin $side]} {
    lappend faults [format "%s: flat slack %.1f ps is worse than the levels' own %.1f ps by more than %s ps" \
      $side $value $own [dict get $margin $side]]
  }
}

# FIGURES OF A LEVEL ALONE
# Written in the form of a sign-off report, in ns, with the hash of every
# input, so that a flat session finds them as it finds sign-off's.
if {$figures_file ne "" && ![llength $faults]} {
  set stream [open $figures_file w]
  puts $stream "\{\n \"name\": \"$top\",\n \"inputs\": \{"
  set hashes {}
  foreach file [concat $::env(FLAT_NETLISTS) $spef_files] {
    lappend hashes [format {  "%s": "%s"} $file [lindex [exec sha256sum $file] 0]]
  }
  puts $stream [join $hashes ",\n"]
  puts $stream " \},\n \"figures\": \{"
  puts $stream [format {  "setup_slack_%s_%s_ns": %.6f,} $mode $corner [expr {[dict get $flat setup] / 1000.0}]]
  puts $stream [format {  "hold_slack_%s_%s_ns": %.6f} $mode $corner [expr {[dict get $flat hold] / 1000.0}]]
  puts $stream " \}\n\}"
  close $stream
  note "figures $figures_file"
}

foreach fault $faults {
  note "FAULT $fault"
}
if {[llength $faults]} {
  note "flat timing $mode $corner: FAIL"
} else {
  note "flat timing $mode $corner: PASS"
}
close $summary
exit [expr {[llength $faults] ? 1 : 0}]
