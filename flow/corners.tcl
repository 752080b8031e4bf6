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
