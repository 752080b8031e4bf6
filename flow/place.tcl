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

# A level may cap the cell density of a strip along the core's north edge (north_strip_um deep, at most
# north_strip_density percent), so that the registers that feed the stream banks' write pins sit lower
# and their wires cross the banks below the top rows, where M6 is the only free horizontal layer
source $::env(LEVEL_TCL)
if {[info exists north_strip_um]} {
  set strip_top [expr {[$core yMax] / double($dbu)}]
  set strip_bottom [expr {$strip_top - $north_strip_um}]
  set north_strip [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] $strip_bottom \
    [expr {[$core xMax] / double($dbu)}] $strip_top] -max_density $north_strip_density]
  puts [format "place: cell density at most %d%% from y %.2f to %.2f um" $north_strip_density $strip_bottom $strip_top]
}

# Place for timing against the slow corner, and for routes
# A target density of 0.6 keeps the crossbars short and leaves the rest of the 46% floorplan
# to the clock tree and the hold buffers. A looser 0.45 lost 25 ps and eased no congestion.
# Cells swell where the global routes of the top 1% of gcell edges pass 70% of capacity,
# because the crossbars filled the pass-through band's horizontal tracks to 97-100%, past the
# 95% that the specification allows there. Aims of 0.8 and 0.6 left more gcells over 95%.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.7 -density 0.6

# The strip's cap steers global placement only: the spare groups along the north edge and legalization
# take the sites as they are
if {[info exists north_strip]} {
  odb::dbBlockage_destroy $north_strip
}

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
