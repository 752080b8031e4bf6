# ASAP7 views at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Read the previous checkpoint, or the technology, cells and memories
if {[info exists checkpoint]} {
  read_db $checkpoint
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach memory {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
  }
}

# Read Liberty at SS, 0.63 V, 100 C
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

# Read the constraints and stop on any name that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no match).*$} $output]
  if {[llength $misses]} {
    error "constraints: [llength $misses] names match nothing, first: [lindex $misses 0]"
  }
}

# Stop on endpoints that no constraint reaches
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set output [string trim [sta::redirect_string_end]]
  if {$output ne ""} {
    puts $output
    error "timing: unconstrained endpoints"
  }
  puts "timing: every endpoint is constrained"
}

# Stop on supply pins that no net reaches
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "grid: $open supply pins are unconnected"
  }
  puts "grid: every supply pin is connected"
}

# M6 straps, shared by the grid and by the pass-through pins that run between them
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8

# Offset of a strap pair that centres the pattern on the core
# The end straps then stand within half a pitch of the core edges, so no edge is fed from
# one side only.
proc strap_offset {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {floor(($span - $pair) / $pitch)}]
  return [format %.3f [expr {($span - $pair - $count * $pitch) / 2}]]
}
