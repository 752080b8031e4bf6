# Scan flip-flops

set checkpoint $::env(RESULTS_DIR)/3_tap.odb
source [file join [file dirname [info script]] kit.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan pins low until the chains are stitched after global placement
# One tie cell drives every SE and SI pin.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap every plain flip-flop for its scan twin
# scan_replace fails on ASAP7, so each flop is rebuilt in the database:
# DFFHQN and SDFH share D, CLK and QN, which keeps every connection and the polarity.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    lappend kept $master
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $tie_net
  [$scan findITerm SI] connect $tie_net
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
if {[llength $kept]} {
  error "scan: [llength $kept] flip-flops have no scan twin, such as [lindex $kept 0]"
}

# Keep repair off the tie net, because the stitching replaces it
set_dont_touch [get_nets scan_tie_low]

# Check that every flip-flop can shift
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan
  } elseif {[regexp {^DFF} $master]} {
    puts "scan: $master [$inst getName] is not a scan cell"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain registers are not scan cells"
}
puts "scan: $swapped flip-flops swapped, $scan scan flip-flops in all"

# Connect the new cells to the grid
global_connect
check_supply_pins

# Save the checkpoint
write_db $results/4_scan_swap.odb
write_def $results/4_scan_swap.def
