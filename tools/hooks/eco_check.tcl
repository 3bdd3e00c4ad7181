# OPENS
# The wires carried over from the route session are checked by metal alone,
# since no other step of the ECO looks for an open or a dead end.
set faults [check_wiring -verbose]
if {$faults > 0} {
  error "check_wiring found $faults faults on the ECO layout"
}
