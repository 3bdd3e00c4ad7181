source [file join [file dirname [info script]] common.tcl]
load_stage 2_pdn

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same edge, drive and flavour.
# The kit's scan flops have QN only and no asynchronous pins. The reset
# synchronizers' set and reset flops stay as they are, since test mode
# bypasses them, and any other flop without a twin stops the run.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no scan enable net $::env(SCAN_ENABLE)"
}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
    if {[regexp {^DFFASRHQN} $master_name]} {
      lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  # Replace in place under the same name, keeping the pins' nets.
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused] > 0} {
  error "flops without a scan twin: [lrange $refused 0 20]"
}
puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: [join $kept {, }]"
global_connect
save_stage 3_scan
