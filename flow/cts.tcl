# Clock trees

set checkpoint $::env(RESULTS_DIR)/6_stitch.odb
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_modes
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG*}

set block [ord::get_db_block]

# Price clock wires on M5, whose 19 ohm/um is what the trunks see, not the platform's 51
set_wire_rc -clock -layer M5

# Take the memories off the clock while the tree is built
# The builder would give them a tree of their own, clocked well before the registers that
# they talk to, which costs hold buffers on every memory input. A memory behind its own clock
# gate is taken off at the gate's clock pin, so that the gate and the memory stay together.
proc memory_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set memories {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [memory_gate $inst]
    lappend memories $inst
    lappend memory_gates $gate
    if {$gate eq "NULL"} {
      [$inst findITerm clk] disconnect
    } else {
      [$gate findITerm CLK] disconnect
    }
  }
}

# Build both trees from strong SLVT buffers
# With LVT buffers, release 1.3's pin plan left the clk tree at 244.8 to 286.3 ps (41.5 ps of skew) at
# 1,000 MHz and 272.6 to 311.0 ps at 1,100 MHz after routing, over the tree's targets of 40 and 300 ps.
# SLVT buffers take about 13% off each stage's delay, and the skew with it.
# The router's own options, such as a bound on skew for the port budgets, come from the
# file that its make include names.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_tree_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# The level's own settings of this stage, if any
source $::env(LEVEL_TCL)

clock_tree_synthesis -root_buf $clock_buffer -tree_buf $clock_buffer \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_size 24 {*}$clock_tree_options

# Keep repair and sizing off the spare flip-flops, now that they are sinks of the tree
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
  }
}

# Follow a clock net back through buffers and inverters to its port, or to nothing at a clock gate
proc ungated_clock {net} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
          return ""
        }
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Hang each memory on the register tree through a buffer of its own beside its pin
# The buffer is driven from the same net as the nearest ungated leaf buffer of clk, so that
# the memory is clocked like the registers around it. Behind a memory gate, the buffer goes
# between the gate and the pin, because the gate's weak output would reach the pin's 26 fF with
# about 200 ps of slew, and the gate's clock pin takes the feed net.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated_clock $net] eq "clk"} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf of the clk tree found"
}
set index 0
foreach inst $memories gate $memory_gates {
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $driver
      set distance $d
    }
  }
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$gate eq "NULL"} {
    [$inst findITerm clk] connect [[$best findITerm A] getNet]
  } else {
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    $gate setLocation $x $y
  }
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins "[$inst getName]/clk"] \
    -location $location -buffer_name memory_clock_$index -net_name memory_clock_$index
  puts [format "cts: %s beside %s, %.1f um away" [$inst getName] [$best getName] [expr {$distance / double($dbu)}]]
  incr index
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_modes $::env(SDC_FILE) $::env(SHIFT_SDC)
estimate_parasitics -placement

# Clock a memory from one level further up the tree, through two buffers in a row, where that
# brings its clock nearer the registers' median arrival at SS. The nearest ungated leaf of the
# north-west stream banks stands 30 to 49 um away, because the registers beside them are behind
# clock gates, and there the banks came out 19 ps after the median and 3.5 ps after the latest
# register, which took the tree's skew to 40.6 ps at 1,000 MHz. A level up alone is about 45 ps
# earlier, too early for any bank. A memory behind its own gate tries the level up with the gate in
# place of the second buffer.
proc register_median_arrival {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set median [register_median_arrival]
for {set index 0} {$index < [llength $memories]} {incr index} {
  set inst [lindex $memories $index]
  set gate [lindex $memory_gates $index]
  set pin [get_pins "[$inst getName]/clk"]
  if {$gate eq "NULL"} {
    set input [[clock_driver [[$inst findITerm clk] getNet]] findITerm A]
  } else {
    set input [$gate findITerm CLK]
  }
  set feed [$input getNet]
  set before [get_property $pin arrival_max_rise]
  set driver [clock_driver $feed]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts [format "cts: %s at %.1f ps, median %.1f ps, no buffer above its feed" [$inst getName] $before $median]
    continue
  }

  # Try the memory one level up, through a second buffer unless its gate stands in for one
  set box [[$inst findITerm clk] getBBox]
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  if {$gate eq "NULL"} {
    insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name memory_delay_$index -net_name memory_delay_$index
  }
  estimate_parasitics -placement
  set after [get_property $pin arrival_max_rise]

  # Behind a gate, try a small buffer in front of the gate's clock pin as well, halfway between
  # A level that sets memory_clock_early_buffer tries it too where the level up lands before the median,
  # and keeps whichever of the three lands nearest it.
  set buffered 0
  set early_try [expr {[info exists memory_clock_early_buffer] && $after < $median}]
  if {$gate ne "NULL" && (abs($after - $median) >= abs($before - $median) || $early_try)} {
    set location [$gate getLocation]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name memory_delay_$index -net_name memory_delay_$index
    estimate_parasitics -placement
    set through [get_property $pin arrival_max_rise]
    if {abs($through - $median) < abs($before - $median) && (!$early_try || abs($through - $median) < abs($after - $median))} {
      set after $through
      set buffered 1
    } else {
      set buffer [clock_driver [$input getNet]]
      if {$buffer eq "NULL" || ![string match memory_delay_* [$buffer getName]]} {
        error "cts: no delay buffer in front of [$gate getName]"
      }
      remove_buffers [list [$buffer getName]]
      estimate_parasitics -placement
    }
  }
  if {abs($after - $median) < abs($before - $median)} {
    puts [format "cts: %s clocked from above %s%s, %.1f to %.1f ps, median %.1f ps" \
      [$inst getName] [$driver getName] [expr {$buffered ? " through a buffer" : ""}] $before $after $median]
  } else {
    if {$gate eq "NULL"} {
      remove_buffers [list [[clock_driver [[$inst findITerm clk] getNet]] getName]]
    }
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    puts [format "cts: %s stays at %.1f ps (%.1f ps from above %s), median %.1f ps" [$inst getName] \
      [get_property $pin arrival_max_rise] $after [$driver getName] $median]
  }
}
set_dont_touch [get_nets memory_clock_*]

# Slow the leaves whose registers come out early with smaller buffers
# The tree builder hangs the spare flip-flops on leaves of their own, 3 to 9 sinks on a BUFx8 or
# BUFx12, and with release 1.5's gates these came 10 ps before every other register, which took the
# tree's skew to 40.6 ps after routing. A leaf of the free clock whose registers all come more than
# 5 ps before the median tries smaller buffers and keeps the one that leaves them nearest the median.
set early_limit 5.0
foreach net [$block getNets] {
  set leaf [clock_driver $net]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]] || [$leaf isDoNotTouch]} {
    continue
  }
  set pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
    } else {
      incr others
    }
  }
  if {![llength $pins] || $others || [ungated_clock $net] ne "clk"} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  if {$latest > $median - $early_limit} {
    continue
  }
  set original [[$leaf getMaster] getName]
  set best [list [expr {$median - $latest}] $original]
  foreach candidate {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L} {
    $leaf swapMaster [[ord::get_db] findMaster $candidate]
    estimate_parasitics -placement
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set deviation [tcl::mathfunc::max [expr {$median - [tcl::mathfunc::min {*}$arrivals]}] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $median}]]
    if {$deviation < [lindex $best 0]} {
      set best [list $deviation $candidate]
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  puts [format "cts: leaf %s of %d registers %.1f ps before the median, %s to %s: %.1f ps from it" [$leaf getName] \
    [llength $pins] [expr {$median - $latest}] $original [lindex $best 1] [lindex $best 0]]
}

set_dont_touch [get_nets -quiet memory_delay_*]
report_corners "cts: before repair"

# Repair slew and load, then setup and hold at both corners
# The HB delay cells, which the weak-cell pattern bars, are freed for hold alone. Hold is
# aimed 12 ps past the limit, because routing took about 5 ps of it at FF and the top's flat
# timing can take another 6.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 12
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Legalize
detailed_placement
check_placement
global_connect
check_supply_pins

# Report timing and the trees
estimate_parasitics -placement
report_corners "cts"
report_ports "cts" {slow fast}
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/cts_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/cts_hold_$scene.rpt
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_cell_mix "cts"
report_design_area

# Save the checkpoint
write_db $results/7_cts.odb
write_def $results/7_cts.def
write_verilog $results/7_cts.v
