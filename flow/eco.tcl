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

# Note each cell's place and size, so that only what the ECO touches is legalized and rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Even out the ends of the clk tree by resizing buffers on their clock paths
# After routing, the 1,000 MHz tree's earliest sink was the directory's memory behind its own buffer, and
# its latest the fill buffer's gated registers and the registers behind clkbuf_4_1__f, all below one
# heavily loaded buffer: 47.6 ps apart at SS, against the tree's bound of 40 ps. The spread is taken as
# the layout measurement takes it, from the clock latency report at SS without the derates. While it is
# over 34 ps, each round tries the next larger size of every buffer on the latest sink's clock path and
# the next smaller size of every buffer on the earliest sink's path, and keeps the one change that
# narrows the spread most. It stops at 34 ps, after 12 changes, or when no change narrows the spread by
# 0.5 ps; the 6 ps below the bound are for the rerouting of the changed nets. The resized buffers are
# legalized and their nets rerouted with the repairs below.
set skew_target 34.0
set buffer_sizes {2 3 4 5 6f 8 10 12 16f 24}
proc clk_latency_ends {} {
  set report [sta::redirect_string_begin; report_clock_latency -clock clk -scenes slow -digits 2; sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+network latency (\S+)\n\s+([-\d.]+) network latency (\S+)\n} \
      $report -> earliest first latest last]} {
    error "eco: unparsed clock latency report"
  }
  return [list $earliest $first $latest $last]
}
proc clk_spread {} {
  lassign [clk_latency_ends] earliest first latest last
  return [expr {$latest - $earliest}]
}
# The buffers that drive a sink's clock, from the sink up to the port, through clock gates
proc clock_path_buffers {name} {
  set buffers {}
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend buffers $inst
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return $buffers
}
proc next_size {inst step} {
  global buffer_sizes
  if {![regexp {^BUFx([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavor]} {
    return NULL
  }
  set index [lsearch -exact $buffer_sizes $size]
  while {$index >= 0} {
    incr index $step
    if {$index < 0 || $index >= [llength $buffer_sizes]} {
      return NULL
    }
    set master [[ord::get_db] findMaster BUFx[lindex $buffer_sizes $index]_$flavor]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}
set_mode func
unset_timing_derate
set spread [clk_spread]
set clock_changes 0
puts [format "eco: clk skew %.1f ps at SS" $spread]
while {$spread > $skew_target && $clock_changes < 12} {
  lassign [clk_latency_ends] earliest first latest last
  set best [list $spread NULL NULL]
  foreach {name step} [list $last 1 $first -1] {
    foreach inst [clock_path_buffers $name] {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set master [next_size $inst $step]
      if {$master eq "NULL"} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $master
      set candidate [clk_spread]
      $inst swapMaster $original
      if {$candidate < [lindex $best 0] - 0.5} {
        set best [list $candidate $inst $master]
      }
    }
  }
  lassign $best candidate inst master
  if {$inst eq "NULL"} {
    break
  }
  puts [format "eco: clk skew %.1f to %.1f ps: %s from %s to %s" $spread $candidate [$inst getName] \
    [[$inst getMaster] getName] [$master getName]]
  $inst swapMaster $master
  set spread $candidate
  incr clock_changes
}
puts [format "eco: clk skew %.1f ps at SS after %d buffer changes" $spread $clock_changes]
# Read the constraints again, with their derates, for the repairs
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)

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

if {!$setup_misses && !$hold_misses && !$limits && !$clock_changes} {
  puts "eco: nothing to repair, the routed design is kept as it is"
} else {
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
