# Global placement

set checkpoint $::env(RESULTS_DIR)/4_scan_swap.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
check_constrained

# Bar the platform's weak cells, plain flip-flops, which would undo the scan swap, and the
# resizing of scan flops and clock gates, which cost 17 ps of mean slack over three seeds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}

# Keep the crossbars' cells out of the pass-through band, between its stages
# The band takes every M6 track, so cells there would crowd M2 and M4 with their own wires.
# The blockage is soft, because a hard one would cover the band's tap cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_low ""
set band_high ""
foreach port [get_ports ray_state_*] {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  if {$band_low eq "" || [$box yMin] < $band_low} {
    set band_low [$box yMin]
  }
  if {$band_high eq "" || [$box yMax] > $band_high} {
    set band_high [$box yMax]
  }
}
if {$band_low eq ""} {
  error "place: no pass-through pins"
}
set core [$block getCoreArea]
set band_west [expr {([$core xMin] + 20 * $dbu) / double($dbu)}]
set band_east [expr {([$core xMax] - 20 * $dbu) / double($dbu)}]
create_blockage -region [list $band_west [expr {$band_low / double($dbu)}] $band_east [expr {$band_high / double($dbu)}]] -soft
puts [format "place: crossbar cells kept out of x %.2f to %.2f um, y %.2f to %.2f um" \
  $band_west $band_east [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]

# Hold each lane's cells in a column of its own across the band, lane 0 west
# Only a level that sets lane_west and lane_width has columns. They reach from the core's south edge
# to the halo of the middle stream pair, so that each lane's window and memo traffic crosses the band
# over its own span, and the placer can no longer swap the lanes. Synthesis names only a lane's
# registers, so every other cell joins the unit of the nearest named cell in the netlist; a column that
# held the registers alone drew their select and shift logic apart and lost 270 ps at placement.
source $::env(LEVEL_TCL)
if {[info exists lane_west]} {
  set lane_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *stream* [$inst getName]]} {
      set lane_top [expr {min($lane_top, [[$inst getBBox] yMin] - 2 * $dbu)}]
    }
  }
  if {[info exists lane_north]} {
    set lane_top [expr {min($lane_top, int($lane_north * $dbu))}]
  }

  # Label the named cells by unit, lanes by number
  set unit_of [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(g_lane\[\d+\]|u_[a-z_]+)[.\[]} $name -> unit]} {
      dict set unit_of [$inst getName] $unit
      lappend queue $inst
    }
  }

  # Give every other cell the unit of the nearest labelled cell, leaving out clock, scan and wide nets
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK GCLK SE SI clk}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 48} {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        if {![dict exists $unit_of [$neighbour getName]] && [[$neighbour getMaster] getType] eq "CORE"} {
          dict set unit_of [$neighbour getName] $unit
          lappend queue $neighbour
        }
      }
    }
  }

  # Make a column for each lane and put its cells in it
  set lane 0
  while 1 {
    set members {}
    dict for {name unit} $unit_of {
      if {$unit eq "g_lane\[$lane\]"} {
        lappend members $name
      }
    }
    if {![llength $members]} {
      break
    }
    set x0 [expr {int(($lane_west + $lane * $lane_width) * $dbu)}]
    set x1 [expr {int(($lane_west + ($lane + 1) * $lane_width) * $dbu)}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$core yMin] $x1 $lane_top
    set group [odb::dbGroup_create $region lane_$lane]
    foreach name $members {
      $group addInst [$block findInst $name]
    }
    puts [format "place: lane %d, %d cells, in x %.2f to %.2f um, y %.2f to %.2f um" $lane [llength $members] \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {$lane_top / double($dbu)}]]
    incr lane
  }
  if {$lane < 2} {
    error "place: the level sets lane columns, and $lane lanes were found"
  }
}

# Place for timing against the slow corner, and for routes
# A target density of 0.6 keeps the crossbars short and leaves the rest of the 46% floorplan
# to the clock tree and the hold buffers. A looser 0.45 lost 25 ps and eased no congestion.
# Cells swell where the global routes of the top 1% of gcell edges pass 70% of capacity,
# because the crossbars filled the pass-through band's horizontal tracks to 97-100%, past the
# 95% that the specification allows there. Aims of 0.8 and 0.6 left more gcells over 95%.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.7 -density 0.6

# Add the spare groups and fix them where the regions' cells are
source [file join [file dirname [info script]] spares.tcl]

# Legalize
detailed_placement
check_placement

# Report timing on estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/place_hold.rpt
report_design_area
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps at SS" \
  [worst_slack -max] [total_negative_slack -max]]
report_ports "place"

# Check the grid against the placed cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

# Estimate the static drop on the placed cells, with the memories at the specification's power
# M8 and M9 get the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 5e-3 }
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type FULL -voltage_file $reports/drop_$net.csv
  set output [sta::redirect_string_end]
  if {![regexp {Worstcase IR drop: *([-0-9.e+]+)} $output -> drop]} {
    puts $output
    error "grid: no drop reported for $net"
  }
  puts [format "grid: static drop on %s %.1f mV (%.2f%%), an estimate at an activity of 0.2" \
    $net [expr {1e3 * $drop}] [expr {100 * $drop / 0.7}]]
}

# Save the checkpoint
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
