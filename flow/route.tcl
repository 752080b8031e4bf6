# Routing

set checkpoint $::env(RESULTS_DIR)/7_cts.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_modes
set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}

set block [ord::get_db_block]

# Signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Count the gcell edges over capacity in the router's own report
proc overflow_of {output} {
  set total ""
  foreach line [split $output "\n"] {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow]} {
      set total $overflow
    }
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $line -> edges]} {
      set total [expr {max($edges, $total eq "" ? 0 : $total)}]
    }
  }
  return $total
}

# Route globally
sta::redirect_string_begin
set failed [catch {global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error "route: global routing failed: $message"
}
set overflow [overflow_of $output]
if {$overflow eq ""} {
  error "route: no overflow total found in the global router's report"
}
regexp {GRT-9011\] Tightest area ([^\n]*)} $output -> tightest
puts "route: global routing overflow $overflow gcell edges, tightest area $tightest"

# Stop on any gcell edge over the adjusted capacity
if {$overflow > 0} {
  error "route: $overflow gcell edges overflow the adjusted capacity, see $reports/congestion.rpt"
}

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corners "route: global"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
sta::redirect_string_begin
global_route -end_incremental
set output [sta::redirect_string_end]
puts -nonewline $output
set overflow [overflow_of $output]
if {$overflow ne "" && $overflow > 0} {
  error "route: $overflow gcell edges overflow the adjusted capacity after the repairs"
}
check_placement
estimate_parasitics -global_routing
report_corners "route: repaired"
report_ports "route: global" {slow fast}

# Check antennas on the global routes
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Fill the rows
# Only plain fillers, because decap cells placed after routing can break spacing to wires.
# Each threshold flavour needs its own, to match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_supply_pins

# Check that every row still holds its tap cells
set taps 0
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    if {![$inst isPlaced]} {
      error "route: tap [$inst getName] is not placed"
    }
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    incr taps
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    error "route: the row at ([$box xMin], [$box yMin]) has no tap"
  }
}
puts "route: $taps tap cells, every row tapped"

# Check that the supply pins are M8 straps, and that both nets hold together
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M8"} {
          error "route: $net pin on [[$box getTechLayer] getName], not on M8"
        }
        incr pins
      }
    }
  }
  if {!$pins} {
    error "route: $net has no pins"
  }
  check_power_grid -net $net
  puts "route: $net has $pins pin shapes on M8"
}

# Count what the router left
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $violations router violations"
report_cell_mix "route"

# Save the checkpoint before extraction, which drops the router's patches
write_db $results/8_route.odb
write_def $results/8_route.def
write_verilog $results/8_route.v

# Extract and report timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
report_corners "route"
report_ports "route" {slow fast}
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/route_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/route_hold_$scene.rpt
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
