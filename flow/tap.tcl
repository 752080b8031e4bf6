# Tap cells

set checkpoint $::env(RESULTS_DIR)/2_pdn.odb
source [file join [file dirname [info script]] kit.tcl]

# Place taps and end caps, clear of the memories' halos
# A distance of 25 um keeps every cell within the kit's 30 um of a tap on both wells.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Check that every row piece is 14 um or wider and got a tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set narrowest {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set place [format "(%.3f, %.3f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    error "taps: row at $place has no tap"
  }
  if {[$box dx] < 14 * $dbu} {
    error "taps: row at $place is only [expr {[$box dx] / double($dbu)}] um wide"
  }
  if {$narrowest eq "" || [$box dx] < $narrowest} {
    set narrowest [$box dx]
  }
}
puts [format "taps: %d cells, every one of %d rows tapped, narrowest row %.3f um" \
  [llength [concat {*}[dict values $taps]]] [llength [$block getRows]] [expr {$narrowest / double($dbu)}]]

# Connect the taps to the grid
global_connect
check_supply_pins

# Save the checkpoint
write_db $results/3_tap.odb
write_def $results/3_tap.def
