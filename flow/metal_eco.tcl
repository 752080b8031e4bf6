# Metal-only ECO on the released layout

set checkpoint $::env(ECO_START)
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_modes
set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set hold_margin 10
set eco_name [file rootname [file tail $::env(ECO_EDITS)]]

# Note every instance's master, place and orientation
proc instance_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}
set before [instance_table]

# Find INSTANCE/PIN, stopping on a name that the layout lacks
proc find_pin {text line} {
  set slash [string last / $text]
  set name [string range $text 0 [expr {$slash - 1}]]
  set pin [string range $text [expr {$slash + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$slash < 1 || $inst eq "NULL"} {
    error "eco: line $line: no instance '$name' in the layout, and a metal-only ECO adds none"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: line $line: $name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the edits
set file [open $::env(ECO_EDITS)]
set edits {}
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    connect - redrive {
      if {[llength $words] != 3} {
        error "eco: line $number: '[lindex $words 0]' takes two pins: $line"
      }
      lappend edits [list $number {*}$words]
    }
    add - insert - remove - delete - move - place - resize - size - swap - buffer {
      error "eco: line $number: '[lindex $words 0]' would add, remove, move or resize an instance, which a metal-only ECO must not"
    }
    default {
      error "eco: line $number: unknown edit '[lindex $words 0]'"
    }
  }
}
close $file
if {![llength $edits]} {
  error "eco: no edits in $::env(ECO_EDITS)"
}

# Make the edits with the router's incremental mode open
# connect LOAD SOURCE moves an input pin onto the net of a driver pin. redrive OLD NEW hands the net of
# one driver pin to another, which must drive nothing yet.
# The spare cells and ties are dont_touch, which bars any connection, so each edit frees its cells and
# nets and marks them again afterwards.
proc free_for_edit {iterms} {
  foreach iterm $iterms {
    foreach object [list [$iterm getInst] [$iterm getNet]] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
      }
    }
  }
}
global_route -start_incremental
set touched [dict create]
set created 0
set held {}
set edited {}
foreach edit $edits {
  lassign $edit line verb first second
  set a [find_pin $first $line]
  set b [find_pin $second $line]
  free_for_edit [list $a $b]
  switch $verb {
    connect {
      if {![$a isInputSignal] || ![$b isOutputSignal]} {
        error "eco: line $line: connect takes an input pin and then an output pin"
      }
      set net [$b getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${eco_name}_net_$created"]
        incr created
        $b connect $net
      }
      set old [$a getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $a disconnect
      }
      $a connect $net
      dict set touched [$net getName] $net
      lappend ::edited $a
      puts "eco: [pin_name $a] from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
    }
    redrive {
      if {![$a isOutputSignal] || ![$b isOutputSignal]} {
        error "eco: line $line: redrive takes two output pins"
      }
      set net [$a getNet]
      if {$net eq "NULL"} {
        error "eco: line $line: [pin_name $a] drives no net"
      }
      set spare [$b getNet]
      if {$spare ne "NULL"} {
        if {[llength [$spare getITerms]] > 1 || [llength [$spare getBTerms]]} {
          error "eco: line $line: [pin_name $b] already drives [$spare getName]"
        }
        $b disconnect
        set ::held [lsearch -all -inline -not -exact $::held $spare]
        odb::dbNet_destroy $spare
      }
      $a disconnect
      $b connect $net

      # Leave the old driver on a net of its own, as every unloaded tie of the release is
      set open [odb::dbNet_create $block "${eco_name}_open_$created"]
      incr created
      $a connect $open
      dict set touched [$net getName] $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend ::edited $iterm
        }
      }
      puts "eco: [$net getName] from [pin_name $a] to [pin_name $b]"
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# Stop on any change to an instance
set after [instance_table]
if {[dict size $after] != [dict size $before]} {
  error "eco: the layout had [dict size $before] instances and has [dict size $after]"
}
dict for {name entry} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
    error "eco: instance $name changed: $entry, now [expr {[dict exists $after $name] ? [dict get $after $name] : "gone"}]"
  }
}
puts "eco: [llength $edits] edits, [dict size $before] instances unchanged"

# Drop nets that the edits left without pins
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Route only the nets whose pins changed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1
set file [open $reports/metal_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]
puts "eco: $antennas antenna violations"
check_placement
check_supply_pins

# Stop on any change to an instance after routing, too
set final [instance_table]
if {$final ne $after} {
  error "eco: routing changed instances"
}

# Save the layout before extraction, which drops the router's patches
write_db $results/10_eco.odb
write_def $results/10_eco.def
write_verilog $results/10_eco.v

# Time both modes at SS and FF on the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_eco.spef
foreach scene $::scenes {
  read_spef -corner $scene $results/10_eco.spef
}
report_corners "eco"
report_ports "eco" {slow fast}
foreach scene $::scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack > $reports/metal_eco_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/metal_eco_hold_$scene.rpt
}
set misses {}
foreach scene $::scenes {
  if {[worst_slack -max -scene $scene] < 0} {
    lappend misses "setup at $scene"
  }
  if {[worst_slack -min -scene $scene] < $hold_margin} {
    lappend misses "hold under $hold_margin ps at $scene"
  }
}

# Time the paths through the edited pins on their own
foreach iterm $edited {
  set pin [get_pins [pin_name $iterm]]
  foreach scene {slow fast} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts "eco: through [pin_name $iterm] at $scene setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
  }
}
if {$violations || $antennas} {
  lappend misses "$violations router and $antennas antenna violations"
}
if {[llength $misses]} {
  error "eco: [join $misses {, }]"
}
puts "eco: setup met and hold kept $hold_margin ps at SS and FF in both modes"
