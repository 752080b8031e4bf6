# Port paths by interface on a saved checkpoint: worst setup and hold slack at SS and FF, and the clock
# arrival at the port registers, as the flow's stages report them (report_ports in flow/corners.tcl)

set checkpoint $::env(PORT_CHECKPOINT)
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
load_modes
set ::clock_tree_built $::env(PORT_TREE_BUILT)
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)
source $platform/setRC.tcl
if {$::env(PORT_SPEF) ne ""} {
  foreach scene $::scenes {
    read_spef -corner $scene $::env(PORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}
report_ports "ports: [file rootname [file tail $checkpoint]]" {slow fast}
