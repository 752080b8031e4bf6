# Slow and fast corners

# Liberty files of the standard cells at one corner, in the order that kit.tcl reads them
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
  }
  return [lmap file $files {string map [list _SS_ _${corner}_] $file}]
}

# Read the FF Liberty beside kit.tcl's SS Liberty and time each as a scene of its own
# The memories have one typical view, which both scenes share. Given a corner, only that
# scene is defined, so that a view written from the session holds that corner alone.
proc load_corners {{only ""}} {
  global platform
  set memories [lmap memory {fakeram_256x64 fakeram_256x128} {file join $platform lib NLDM $memory.lib}]
  if {$only ne "slow"} {
    foreach file [corner_libraries FF] {
      read_liberty $file
    }
  }
  set ::scenes {}
  foreach {scene corner} {slow SS fast FF} {
    if {$only eq "" || $only eq $scene} {
      define_scene $scene -liberty [concat [corner_libraries $corner] $memories]
      lappend ::scenes $scene
    }
  }
}

# Cell count and SLVT share, fill, taps and memories aside
proc report_cell_mix {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %d SLVT (%.1f%%)" $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Setup and hold at each corner
proc report_corners {stage} {
  foreach scene $::scenes {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Time functional and shift modes together, each at both corners
# Shift mode bypasses the reset synchronizers, so paths from the reset ports that functional
# mode never sees must be repaired too. Scenes are made before the constraints are read, so
# that the port budgets find the registers' arrivals at every corner.
proc load_modes {} {
  global platform
  set memories [lmap memory {fakeram_256x64 fakeram_256x128} {file join $platform lib NLDM $memory.lib}]
  foreach file [corner_libraries FF] {
    read_liberty $file
  }
  foreach mode {func shift} suffix {"" _shift} {
    set_mode $mode
    define_scene slow$suffix -mode $mode -liberty [concat [corner_libraries SS] $memories]
    define_scene fast$suffix -mode $mode -liberty [concat [corner_libraries FF] $memories]
  }
  set_mode func
  set ::scenes {slow fast slow_shift fast_shift}
}

# Read the constraints of both modes, again once the tree is built
proc read_modes {func_sdc shift_sdc} {
  foreach mode {shift func} file [list $shift_sdc $func_sdc] {
    set_mode $mode
    read_constraints $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

# Port paths by interface: the worst setup and hold slack of the paths from its inputs and to its
# outputs, and the clock arrival at the registers on those paths, from which the port budgets count.
# Arrivals are the latest at the slow corner and the earliest at the fast one; before the tree they
# are ideal and not reported. Functional scenes only, or the one corner that kit.tcl reads when none is given.
set ::port_interfaces {hit hit_* fill fill_* register reg_* triangle tri_* pass-through ray_state_*}
proc report_ports {stage {scenes {}}} {
  set block [ord::get_db_block]
  foreach scene [expr {[llength $scenes] ? $scenes : {slow}}] {
    set option [expr {[llength $scenes] ? [list -scenes $scene] : {}}]
    set arrival [expr {$scene eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
    set by_clock [dict create]
    foreach {interface pattern} $::port_interfaces {
      set slack [dict create max {} min {}]
      set registers [dict create]
      foreach {direction ports} [list from [get_ports $pattern -filter "direction == input"] \
          to [get_ports $pattern -filter "direction == output"]] {
        if {![llength $ports]} {
          continue
        }
        foreach delay {max min} {
          set paths [find_timing_paths -$direction $ports -path_delay $delay {*}$option \
            -group_path_count 100000 -endpoint_path_count 1]
          foreach path $paths {
            dict lappend slack $delay [get_property $path slack]
            if {$direction eq "from"} {
              set clock_pin [get_property $path endpoint_clock_pin]
            } else {
              set start [get_property $path startpoint]
              set clock_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
            }
            if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} {
              dict set registers [get_full_name $clock_pin] [get_full_name [get_property $path [expr {$direction eq "from" ? "endpoint_clock" : "startpoint_clock"}]]]
            }
          }
        }
      }
      set times {}
      dict for {pin clock} $registers {
        set time [get_property [get_pins $pin] $arrival]
        lappend times $time
        dict lappend by_clock $clock $time
      }
      set worst_setup [expr {[llength [dict get $slack max]] ? [tcl::mathfunc::min {*}[dict get $slack max]] : "none"}]
      set worst_hold [expr {[llength [dict get $slack min]] ? [tcl::mathfunc::min {*}[dict get $slack min]] : "none"}]
      if {[llength $times] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
        puts [format "%s: %s ports %-12s setup %7.1f ps, hold %6.1f ps, %4d registers, ideal clocks" \
          $stage $scene $interface $worst_setup $worst_hold [llength $times]]
        continue
      } elseif {[llength $times]} {
        puts [format "%s: %s ports %-12s setup %7.1f ps, hold %6.1f ps, %4d registers clocked at %.1f to %.1f ps" \
          $stage $scene $interface $worst_setup $worst_hold [llength $times] \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      } else {
        puts "$stage: $scene ports $interface setup $worst_setup, hold $worst_hold, no registers found"
      }
    }
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
      continue
    }
    dict for {clock times} $by_clock {
      set mean [expr {[::tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%s: %s port registers of %s: spread %.1f ps, %.1f ps from the mean at most" $stage $scene $clock \
        [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    }
  }
}
