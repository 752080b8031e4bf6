# Hand-off views

set checkpoint $::env(RESULTS_DIR)/10_eco.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views

# Load one corner alone, because with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set scene [dict get {ss slow ff fast} $corner]
load_corners $scene

# Time the tree as built, from the constraints without the input driver
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/10_eco.spef
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model and the constraints of this corner
# The port budgets count from a register whose clock arrival is the mean at this corner, and another
# register takes that place at the other corner, so each corner gets its own constraints.
write_timing_model -scene $scene -library_name mattock_cvd_$corner $views/mattock_cvd_$corner.lib
write_sdc $views/mattock_cvd_$corner.sdc
puts "views: wrote $views/mattock_cvd_$corner.lib and $views/mattock_cvd_$corner.sdc"

# Write the abstract, netlist and parasitics once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef $views/mattock_cvd.lef
  write_verilog -include_pwr_gnd $views/mattock_cvd.v
  file copy -force $results/10_eco.spef $views/mattock_cvd.spef
  puts "views: wrote the abstract, netlist and parasitics to $views"
}
