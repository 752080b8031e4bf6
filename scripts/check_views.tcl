# Load check of the hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow corners.tcl]
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corner $::env(VIEW_CORNER)
set session $::env(CHECK_VIEWS)
set top [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : "mattock_cvd"}]
set failures 0
file mkdir $work

proc note {message} {
  puts "views-check: $::session $::corner: $message"
}

proc fail {message} {
  incr ::failures
  note "FAIL $message"
}

# Read one view and capture what the reader prints
# A view that is missing, stops its reader, or draws a warning or error from it counts as a failure.
proc load_view {command file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "[file tail $file] is missing or empty"
    return 0
  }
  sta::redirect_string_begin
  set failed [catch {{*}$command $file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error|not found).*$} $output]
  if {$failed} {
    fail "[file tail $file] did not load: [expr {[llength $complaints] ? [lindex $complaints 0] : $message}]"
    return 0
  }
  if {[llength $complaints]} {
    fail "[file tail $file]: [llength $complaints] warnings or errors, first: [lindex $complaints 0]"
    return 0
  }
  note "read [file tail $file]"
  return 1
}

# Stop here, with the exit status that make sees
proc finish {} {
  if {$::failures} {
    note "$::failures failures"
    exit 1
  }
  note "every view loaded"
  exit 0
}

# List the signal pins of the LEF macro with their directions
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $pins
}

# Compare two name lists and fail on the names that only one of them has
proc compare_names {what first first_names second second_names} {
  set only_first {}
  set only_second {}
  foreach name $first_names {
    if {$name ni $second_names} {
      lappend only_first $name
    }
  }
  foreach name $second_names {
    if {$name ni $first_names} {
      lappend only_second $name
    }
  }
  if {[llength $only_first]} {
    fail "$what: [llength $only_first] in $first only, such as [lindex [lsort $only_first] 0]"
  }
  if {[llength $only_second]} {
    fail "$what: [llength $only_second] in $second only, such as [lindex [lsort $only_second] 0]"
  }
  if {![llength $only_first] && ![llength $only_second]} {
    note "$what: the same [llength $first_names] in $first and $second"
  }
}

# Report one port path and fail if it is missing or unconstrained
proc report_port_path {label delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] != 1} {
    fail "$label: no $delay path"
    return
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "$label: the $delay path is unconstrained"
    return
  }
  report_checks -path_delay $delay -format full_clock_expanded -digits 1 {*}$args
  note [format "%s %s slack %.1f ps" $label [dict get {max setup min hold} $delay] $slack]
}

# Read the kit's technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
}
set corner_name [dict get {ss SS ff FF} $corner]
foreach file [corner_libraries $corner_name] {
  read_liberty $file
}
foreach memory {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Read the abstract and find the block in it
if {![load_view read_lef $views/$top.lef]} {
  finish
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$top.lef holds no macro $top"
  finish
}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] [string tolower [$mterm getSigType]]"
  }
}
set pins [lef_pins $master]
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
note [format "LEF macro %s, class %s, %.3f x %.3f um, %d signal pins, supplies %s" $top [$master getType] \
  [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}] [dict size $pins] [join $supplies ", "]]

# Time the model in a top netlist of its own, with a register on an input and one on an output
if {$session eq "model"} {
  if {![load_view read_liberty $views/${top}_$corner.lib]} {
    finish
  }
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    fail "${top}_$corner.lib holds [llength $cells] cells named $top"
    finish
  }
  set library [get_name [get_property $cells library]]
  set model_pins [lmap pin [get_lib_pins [get_full_name $cells]/*] {get_name $pin}]
  note "Liberty cell $library/$top, [llength $model_pins] pins"
  compare_names "signal pins" LEF [dict keys $pins] Liberty $model_pins

  # Write the top netlist from the LEF's pins
  set widths {}
  foreach {name direction} $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
      dict set widths $bus $width
      dict set directions $bus $direction
    } else {
      dict set widths $name 0
      dict set directions $name $direction
    }
  }
  foreach name {clk hit_valid tri_valid} {
    if {![dict exists $widths $name]} {
      fail "$top.lef has no pin $name for the port paths"
      finish
    }
  }
  set netlist $work/views_top_$corner.v
  set stream [open $netlist w]
  puts $stream "// Top netlist of the views load check, written by scripts/check_views.tcl"
  puts $stream "module views_top ([join [dict keys $widths] {, }]);"
  foreach {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  [dict get $directions $name] $range$name;"
  }
  puts $stream "  wire hit_valid_q;"
  puts $stream "  wire tri_valid_d;"
  puts $stream "  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(hit_valid), .QN(hit_valid_q));"
  set nets [dict create hit_valid hit_valid_q tri_valid tri_valid_d]
  set connections [lmap name [dict keys $widths] {
    format ".%s(%s)" $name [expr {[dict exists $nets $name] ? [dict get $nets $name] : $name}]
  }]
  puts $stream "  $top u_block ([join $connections {, }]);"
  puts $stream "  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(tri_valid_d), .QN(tri_valid));"
  puts $stream "endmodule"
  close $stream

  # Clock the top as the block's specification does, at the period of the grade that make names
  set constraints $work/views_top.sdc
  set stream [open $constraints w]
  puts $stream "# Clocks of the views load check, written by scripts/check_views.tcl"
  puts $stream "create_clock -name clk -period $::env(CHECK_PERIOD_PS) \[get_ports clk\]"
  puts $stream "create_clock -name cfg_clk -period 4000 \[get_ports cfg_clk\]"
  close $stream

  read_verilog $netlist
  if {[catch {link_design views_top} message]} {
    fail "the top netlist did not link: $message"
    finish
  }
  load_view read_sdc $constraints

  # Time one input and one output path with ideal clocks
  # The model then takes the block's registers at its clock pin less its own tree, as a top before its tree does.
  report_port_path "launch to hit_valid" max -from [get_pins launch/CLK] -to [get_pins u_block/hit_valid]
  report_port_path "launch to hit_valid" min -from [get_pins launch/CLK] -to [get_pins u_block/hit_valid]
  report_port_path "tri_valid to capture" max -through [get_pins u_block/tri_valid] -to [get_pins capture/D]
  report_port_path "tri_valid to capture" min -through [get_pins u_block/tri_valid] -to [get_pins capture/D]

  # Time the input path again with propagated clocks and no tree at the top
  # The launch register is then clocked when clk reaches the block's pin, which shows how much of the
  # block's insertion the integrator's tree must give the registers that face it.
  set_propagated_clock [all_clocks]
  report_port_path "launch to hit_valid, no top tree" max -from [get_pins launch/CLK] -to [get_pins u_block/hit_valid]
  report_port_path "launch to hit_valid, no top tree" min -from [get_pins launch/CLK] -to [get_pins u_block/hit_valid]
  finish
}

# Time the netlist flat with its parasitics and constraints
if {![load_view read_verilog $views/$top.v]} {
  finish
}
if {[catch {link_design $top} message]} {
  fail "$top.v did not link: $message"
  finish
}
set block [ord::get_db_block]
note "netlist $top, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
set supply_names [lmap supply $supplies {lindex $supply 0}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $supply_names} {
    lappend ports [$bterm getName]
  }
}
compare_names "signal ports" LEF [dict keys $pins] netlist $ports

load_view read_sdc $views/${top}_$corner.sdc
note "[llength [all_clocks]] clocks: [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

# Read the parasitics and fail on a loaded net without them
if {[load_view read_spef $views/$top.spef]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the parasitic annotation report was not understood"
  } else {
    set loaded 0
    set unloaded 0
    set unknown 0
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        incr unknown
      } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
        incr loaded
      } else {
        incr unloaded
      }
    }
    note "parasitics: $unannotated drivers unannotated ($unloaded drive nothing), $partial partially"
    if {$loaded || $partial || $unknown || $loaded + $unloaded != $unannotated} {
      fail "parasitics: $loaded loaded drivers unannotated, $partial partially, $unknown not found in the netlist"
    }
  }
}

# Time the pass-through's port paths of bit 0
report_port_path "ray_state_in\[0\] to stage 1" max -from [get_ports {ray_state_in[0]}]
report_port_path "ray_state_in\[0\] to stage 1" min -from [get_ports {ray_state_in[0]}]
report_port_path "stage 2 to ray_state_out\[0\]" max -to [get_ports {ray_state_out[0]}]
report_port_path "stage 2 to ray_state_out\[0\]" min -to [get_ports {ray_state_out[0]}]
note [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
finish
