# Layout measurements at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(MEASURE_DEF)
set out $::env(MEASURE_OUT)
set edge_um $::env(MEASURE_EDGE_UM)

# Read the technology, cells, memories and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
}
read_def $layout
set block [ord::get_db_block]
puts "measure: read $layout"

# Read Liberty at SS, 0.63 V, 100 C, and the functional constraints
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach memory {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_sdc $::env(MEASURE_SDC)
source $platform/setRC.tcl

# Report utilization
set area_report [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]
if {![regexp {Design area ([\d.]+) \S+ ([\d.]+)% utilization} $area_report -> area utilization]} {
  error "measure: unparsed area report: $area_report"
}
puts "measure: utilization_pct $utilization"
puts "measure: design_area_um2 $area"

# Count SLVT among the standard cells, leaving out taps, fill and decaps
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts "measure: logic_cells $logic_cells"
puts "measure: slvt_cells $slvt_cells"

# Count the buffers and inverters that the clk port drives, since a design before the clock tree has none
set tree_cells 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    incr tree_cells
  }
}
puts "measure: clock_tree_roots $tree_cells"

# Time the propagated clock with the flow's parasitics, else with extracted or estimated ones
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $layout].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "measure: parasitics read from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "measure: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "measure: parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]

# Measure insertion delay and skew over every clk sink, registers and macros alike, without the derates,
# because the targets are for the tree itself
unset_timing_derate
set latency_report [sta::redirect_string_begin; report_clock_latency -clock clk -digits 1; sta::redirect_string_end]
puts $latency_report
if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $latency_report -> earliest latest skew]} {
  error "measure: unparsed clock latency report"
}
puts "measure: clk_sinks [llength [all_registers -clock clk -clock_pins]]"
puts "measure: clk_insertion_min_ps $earliest"
puts "measure: clk_insertion_max_ps $latest"
puts "measure: clk_skew_ps $skew"

# Find the pass-through band from its pins, and leave out the stage registers near each edge
set dbu [$block getDbUnitsPerMicron]
set band_low 1e12
set band_high -1e12
set band_pins 0
foreach bterm [$block getBTerms] {
  if {![string match ray_state_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set band_low [expr {min($band_low, [$box yMin])}]
  set band_high [expr {max($band_high, [$box yMax])}]
  incr band_pins
}
if {$band_pins != 516} {
  error "measure: found $band_pins pass-through pins, not 516"
}
set core [$block getCoreArea]
set region_left [expr {[$core xMin] + round($edge_um * $dbu)}]
set region_right [expr {[$core xMax] - round($edge_um * $dbu)}]
puts [format "measure: crossing_region_um %.2f %.2f %.2f %.2f" [expr {double($region_left) / $dbu}] \
  [expr {double($band_low) / $dbu}] [expr {double($region_right) / $dbu}] [expr {double($band_high) / $dbu}]]

# Take out the detailed wires, which the global router would otherwise keep
if {$routed} {
  set removed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "measure: detailed wires of $removed nets taken out before global routing"
}

# Route globally with the routing stage's own layers and capacity adjustments
set route_script $::env(MEASURE_ROUTE_SCRIPT)
set settings 0
set file [open $route_script]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(set_routing_layers|set_global_routing_layer_adjustment)\s} $line]} {
    puts "measure: router setting from $route_script: [string trim $line]"
    eval $line
    incr settings
  }
}
close $file
if {$settings == 0} {
  error "measure: no routing settings in $route_script"
}
sta::redirect_string_begin
set failed [catch {global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error "measure: global routing failed: $message"
}

# Read the overflow total from the router's own report
set router_overflow ""
foreach line [split $output "\n"] {
  if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
    set router_overflow $total
  }
}
if {$router_overflow eq ""} {
  error "measure: no overflow total in the global router's report"
}
set router_edges 0
if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $output -> router_edges tracks] &&
    $tracks != $router_overflow} {
  error "measure: the router's report gives $router_overflow and $tracks tracks over capacity"
}
puts "measure: router_overflow_tracks $router_overflow"
puts "measure: router_overflow_gcell_edges $router_edges"

# Read the global router's capacity and use of every gcell
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "measure: the global router left no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
# A gcell's use is that of the congestion map: its usage over its capacity, summed over the layers of each
# direction, in the busier direction
set table [open $out/gcells_crossing.csv w]
puts $table "x_um,y_um,horizontal_capacity,horizontal_usage,vertical_capacity,vertical_usage,use_pct"
set region_gcells 0
set region_overflow 0
set region_over_limit 0
set region_peak 0.0
set region_peak_at none
foreach layer $layers {
  set layer_peak([$layer getName]) 0.0
  set layer_over([$layer getName]) 0
}
for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
  set left [lindex $grid_x $column]
  set right [lindex $grid_x [expr {$column + 1}]]
  set in_columns [expr {$right > $region_left && $left < $region_right}]
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    set bottom [lindex $grid_y $row]
    set top [lindex $grid_y [expr {$row + 1}]]
    set inside [expr {$in_columns && $top > $band_low && $bottom < $band_high}]
    array set sum {HORIZONTAL,capacity 0 HORIZONTAL,usage 0 VERTICAL,capacity 0 VERTICAL,usage 0}
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      if {$usage > $capacity} {
        if {$inside} {
          incr region_overflow
        }
      }
      if {!$inside} {
        continue
      }
      set direction [$layer getDirection]
      set sum($direction,capacity) [expr {$sum($direction,capacity) + $capacity}]
      set sum($direction,usage) [expr {$sum($direction,usage) + $usage}]
      if {$capacity > 0} {
        set name [$layer getName]
        set use [expr {100.0 * $usage / $capacity}]
        set layer_peak($name) [expr {max($layer_peak($name), $use)}]
        if {$use > 95.0} {
          incr layer_over($name)
        }
      }
    }
    if {!$inside} {
      continue
    }
    incr region_gcells
    set use 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      if {$sum($direction,capacity) > 0} {
        set use [expr {max($use, 100.0 * $sum($direction,usage) / $sum($direction,capacity))}]
      } elseif {$sum($direction,usage) > 0} {
        set use 1e9
      }
    }
    set x_um [expr {double($left) / $dbu}]
    set y_um [expr {double($bottom) / $dbu}]
    puts $table [format "%.3f,%.3f,%g,%g,%g,%g,%.1f" $x_um $y_um $sum(HORIZONTAL,capacity) \
      $sum(HORIZONTAL,usage) $sum(VERTICAL,capacity) $sum(VERTICAL,usage) $use]
    if {$use > 95.0} {
      incr region_over_limit
    }
    if {$use > $region_peak} {
      set region_peak $use
      set region_peak_at [format "at %.2f %.2f um" $x_um $y_um]
    }
  }
}
close $table
foreach layer $layers {
  set name [$layer getName]
  puts [format "measure: layer_use %s peak %.1f%%, %d gcells over 95%%" $name $layer_peak($name) $layer_over($name)]
}

# The gcells in front of the north and south pins: rows within the given depth of the die edge, columns
# within the span of that edge's signal pins, with their use as in the band. Gcells over a memory are
# left out, because the memory takes M2 to M4 there and leaves the lower layers no capacity.
set die [$block getDieArea]
set depth [expr {round($::env(MEASURE_PIN_DEPTH_UM) * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach edge {north south} {
  set low 1e12
  set high -1e12
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [string match ray_state_* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {($edge eq "north") != ([$box yMax] > ([$die yMin] + [$die yMax]) / 2)} {
      continue
    }
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  if {$high < $low} {
    error "measure: no signal pins on the $edge edge"
  }
  set rows_low [expr {$edge eq "north" ? [$die yMax] - $depth : [$die yMin]}]
  set rows_high [expr {$edge eq "north" ? [$die yMax] : [$die yMin] + $depth}]
  set gcells 0
  set over 0
  set peak 0.0
  set peak_at none
  for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
    set left [lindex $grid_x $column]
    set right [lindex $grid_x [expr {$column + 1}]]
    if {$right <= $low || $left >= $high} {
      continue
    }
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
      set bottom [lindex $grid_y $row]
      set top [lindex $grid_y [expr {$row + 1}]]
      if {$top <= $rows_low || $bottom >= $rows_high} {
        continue
      }
      set over_memory 0
      foreach box $memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
          set over_memory 1
        }
      }
      if {$over_memory} {
        continue
      }
      array set sum {HORIZONTAL,capacity 0 HORIZONTAL,usage 0 VERTICAL,capacity 0 VERTICAL,usage 0}
      foreach layer $layers {
        set direction [$layer getDirection]
        set sum($direction,capacity) [expr {$sum($direction,capacity) + [$grid getCapacity $layer $column $row]}]
        set sum($direction,usage) [expr {$sum($direction,usage) + [$grid getUsage $layer $column $row]}]
      }
      set use 0.0
      foreach direction {HORIZONTAL VERTICAL} {
        if {$sum($direction,capacity) > 0} {
          set use [expr {max($use, 100.0 * $sum($direction,usage) / $sum($direction,capacity))}]
        } elseif {$sum($direction,usage) > 0} {
          set use 1e9
        }
      }
      incr gcells
      if {$use > 95.0} {
        incr over
      }
      if {$use > $peak} {
        set peak $use
        set peak_at [format "at %.2f %.2f um" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
      }
    }
  }
  puts [format "measure: edge_use_%s %.1f %d %d x %.2f to %.2f um %s" $edge $peak $over $gcells \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $peak_at]
}
puts "measure: crossing_gcells $region_gcells"
puts "measure: crossing_overflow_gcells $region_overflow"
puts "measure: crossing_over_95_gcells $region_over_limit"
puts [format "measure: crossing_peak_use_pct %.1f %s" $region_peak $region_peak_at]
puts "measure: done"
