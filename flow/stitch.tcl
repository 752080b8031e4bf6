# Scan chain stitching

set checkpoint $::env(RESULTS_DIR)/5_place.odb
source [file join [file dirname [info script]] kit.tcl]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through clock gates, buffers and inverters to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
          }
        }
        if {[llength $inputs] == 1} {
          set next [lindex $inputs 0]
        }
      }
    }
    set net $next
  }
  return ""
}

# Sort the scan flip-flops by clock domain
set core {}
set config {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch $port {
    clk { lappend core $entry }
    cfg_clk { lappend config $entry }
    default { error "scan: [$inst getName] is clocked from '$port', not from clk or cfg_clk" }
  }
}
puts "scan: [llength $core] flip-flops on clk, [llength $config] on cfg_clk"

# Order a region's flip-flops in an even number of upright strips, down the first and up
# the next, so that the chain starts and ends on the region's north side near the scan ports
proc serpentine {entries strip_width} {
  if {![llength $entries]} {
    return {}
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set strips [expr {2 * max(1, round(($x1 - $x0) / (2.0 * $strip_width)))}]
  set width [expr {max(1.0, double($x1 - $x0 + 1) / $strips)}]
  set buckets [lrepeat $strips {}]
  foreach entry $entries {
    set strip [expr {min($strips - 1, int(([lindex $entry 1] - $x0) / $width))}]
    lset buckets $strip [concat [lindex $buckets $strip] [list $entry]]
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {$strip % 2} {
      set sorted [lsort -integer -increasing -index 2 [lindex $buckets $strip]]
    } else {
      set sorted [lsort -integer -decreasing -index 2 [lindex $buckets $strip]]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
  }
  return $order
}

# Move a synchronizer's first stage off the end of a chain
# Its output would otherwise reach the scan_out port, which the crossing check counts as a
# second load of the first stage.
proc safe_end {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp {_sync\.stage_1\M} [[lindex $order $last] getName]]} {
    incr last -1
  }
  return [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [lindex $order $last]]
}

# Split the core flip-flops into eight regions of equal count, four columns by two rows
set chain_count 8
set columns 4
set strip_width [expr {int(6.0 * $dbu)}]
set chains {}
set by_x [lsort -integer -index 1 $core]
set per_column [expr {double([llength $by_x]) / $columns}]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {round($column * $per_column)}]
  set last [expr {round(($column + 1) * $per_column) - 1}]
  set by_y [lsort -integer -decreasing -index 2 [lrange $by_x $first $last]]
  set half [expr {[llength $by_y] / 2}]
  lappend chains [safe_end [serpentine [lrange $by_y 0 [expr {$half - 1}]] $strip_width]]
  lappend chains [safe_end [serpentine [lrange $by_y $half end] $strip_width]]
}
lappend chains [safe_end [serpentine $config $strip_width]]

# Free the scan pins from the tie cell
set tie_net [$block findNet scan_tie_low]
unset_dont_touch [get_nets scan_tie_low]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# Drive every flip-flop's scan enable from the scan_en port
# The clock gates' test enables are on scan_en already, from the RTL.
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $enable_net
  }
}

# Stitch each chain from QN to the next SI, between its scan_in and scan_out ports
set report [open $reports/chains.txt w]
puts $report [format "%-6s %-4s %-8s %8s %8s  %s" chain port clock length inverts "first and last flip-flop"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Hang the port on the last QN and drop the tie cell that held it low
  set old [$out_port getNet]
  $out_port connect $net
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set clock [expr {$chain < $chain_count ? "clk" : "cfg_clk"}]
  set length [llength $order]
  puts $report [format "%-6d %-4s %-8s %8d %8s  %s .. %s" $chain "\[$chain\]" $clock $length \
    [expr {$length % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan: chain $chain on $clock, $length flip-flops"
}
close $report

# Remove the tie cell once nothing needs it
set tie [$block findInst scan_tie_low]
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Check that every scan pin is stitched
set open 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open
      }
    }
  }
}
if {$open} {
  error "scan: $open scan pins are open"
}

# Put a buffer between every port and the logic, now that the scan ports are wired
# An integrator's timing then sees one known cell at each pin. buffer_ports leaves out ports
# under case analysis, so scan_mode is freed for it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_mode]

# Put each pass-through port's new buffer into the slice of the register behind it
# The slices are fenced regions made at the floorplan, before these buffers exist, so legalization kept
# the buffers out of them: in the derivative's first layout 222 of the 258 ray_state_out buffers stood in
# the rows below the band at the east edge, and the wires from register to buffer to pin crowded the
# band's lower edge there past the router's reserve
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match ray_state_* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer getGroup] ne "NULL"} {
      continue
    }
    set group NULL
    foreach pin [$buffer getITerms] {
      set net [$pin getNet]
      if {$group ne "NULL" || [$pin getSigType] ne "SIGNAL" || $net eq "NULL" || $net eq $port_net} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getGroup] ne "NULL"} {
          set group [[$other getInst] getGroup]
          break
        }
      }
    }
    if {$group eq "NULL"} {
      error "stitch: the buffer of [$bterm getName] meets no pass-through slice"
    }
    $group addInst $buffer
    incr joined
  }
}
puts "stitch: $joined pass-through port buffers joined their registers' slices"

# Stop on a port that still meets logic, leaving out clocks and tied outputs
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT") == [$iterm isInputSignal]} {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $cells] == 1 && [regexp {^(BUF|TIE)} [lindex $cells 0]]} {
    continue
  }
  lappend unbuffered [$bterm getName]
}
if {[llength $unbuffered]} {
  error "stitch: [llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
}
puts "stitch: every port has a buffer"

# Buffer the scan enable and the new scan wires
estimate_parasitics -placement
repair_design
report_net -connections scan_en

# Legalize
detailed_placement
check_placement
global_connect
check_supply_pins

estimate_parasitics -placement
puts [format "stitch: worst setup slack %.1f ps, total negative slack %.1f ps at SS" \
  [worst_slack -max] [total_negative_slack -max]]

# Save the checkpoint
write_db $results/6_stitch.odb
write_def $results/6_stitch.def
write_verilog $results/6_stitch.v
