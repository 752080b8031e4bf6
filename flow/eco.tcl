# ECO on the routed design

set checkpoint $::env(RESULTS_DIR)/8_route.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_modes
set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}

set block [ord::get_db_block]

# Read the routed parasitics, or extract them if the route left none
set spef $results/8_route.spef
if {[file exists $spef]} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_corners "eco: start"

# Find what is left to repair
# Hold is repaired to 11 ps at both corners in both modes: the 10 ps that the block keeps for flat
# timing at the top (derived in the plan's timing budget), and 1 ps because sign-off read 0.6 ps less
# on the same layout
set hold_margin 11
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set output [sta::redirect_string_end]
  return [regexp -all {VIOLATED} $output]
}
set setup_misses 0
set hold_misses 0
foreach scene $::scenes {
  set setup_misses [expr {$setup_misses || [worst_slack -max -scene $scene] < 0}]
  set hold_misses [expr {$hold_misses || [worst_slack -min -scene $scene] < $hold_margin}]
}
set limits [limit_violations]
puts "eco: setup [expr {$setup_misses ? "fails" : "met"}], hold [expr {$hold_misses ? "under the margin" : "met with margin"}], $limits slew, load and fanout violations"

if {!$setup_misses && !$hold_misses && !$limits} {
  puts "eco: nothing to repair, the routed design is kept as it is"
} else {
  # Note each cell's place and size, so that only what the repair touches is rerouted
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$limits} {
    repair_design
  }
  if {$setup_misses} {
    repair_timing -setup
  }
  if {$hold_misses} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  }

  # Legalize the new and resized cells around the standing ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental

  # Route the changes and fill again
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
  check_supply_pins
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "eco: $antennas antenna violations"
}

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $violations router violations"
report_cell_mix "eco"

# Save the checkpoint before extraction, which drops the router's patches
write_db $results/10_eco.odb
write_def $results/10_eco.def
write_verilog $results/10_eco.v

# Extract and report the result at both corners
# The extraction is read back, one corner at a time, because extract_parasitics alone leaves the timer on
# the routing stage's parasitics and the closing figures would not be those that sign-off sees.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_eco.spef
foreach scene $::scenes {
  read_spef -corner $scene $results/10_eco.spef
}
report_corners "eco"
report_ports "eco" {slow fast}
puts "eco: [limit_violations] slew, load and fanout violations"
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/eco_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/eco_hold_$scene.rpt
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
}
