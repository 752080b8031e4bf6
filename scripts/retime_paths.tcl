# Failing endpoints of a routed layout under a grade's constraints, one corner a session
#
# Reads the flow's final checkpoint, the grade's functional constraints and the parasitics given, and writes
# one row for each endpoint whose worst path misses: check, slack in ps, startpoint, endpoint, and the cells
# on the path. scripts/retime_classes.py groups the rows by unit and path class.

set ::env(RESULTS_DIR) $::env(RETIME_OUT)
set ::env(REPORTS_DIR) $::env(RETIME_OUT)
set checkpoint $::env(RETIME_ODB)
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# One corner alone, as sign-off times it
set corner $::env(RETIME_CORNER)
set scene [dict get {ss slow ff fast} $corner]
load_corners $scene
set ::clock_tree_built 1
read_constraints $::env(RETIME_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RETIME_SPEF)
# Read the constraints again once the parasitics are in, so that the port budgets count from the mean
# arrival as timed with them
read_constraints $::env(RETIME_SDC)
set_propagated_clock [all_clocks]

set rows [open $::env(RETIME_OUT)/failing_$corner.tsv w]
puts $rows "check\tslack_ps\tstartpoint\tendpoint\tpath"
foreach {check delay} {setup max hold min} {
  set count 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend cells [get_full_name $pin]
    }
    puts $rows [format "%s\t%.1f\t%s\t%s\t%s" $check $slack $start $end [join $cells " "]]
    incr count
    set total [expr {$total + $slack}]
  }
  puts [format "retime: %s %s %d failing endpoints, total negative slack %.1f ps, worst %.1f ps" $corner $check \
    $count $total [worst_slack -$delay]]
}
close $rows

# The SRAM input paths: worst setup and hold slack into each bank's inputs, and the hold buffers (cells named
# hold*) on the worst setup path
foreach {unit pattern} {stream u_stream.* memo u_memo.* directory u_directory.*} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
          lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  if {![llength $pins]} {
    error "retime: no inputs found on the $unit banks"
  }
  set worst_setup [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  set worst_hold [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
  set buffers [dict create]
  foreach point [get_property $worst_setup points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match hold* $name]} {
      dict set buffers [file dirname $name] 1
    }
  }
  set buffers [dict size $buffers]
  puts [format "retime: %s %s bank inputs, setup %.1f ps at %s with %d hold buffers on the path, hold %.1f ps at %s" \
    $corner $unit [get_property $worst_setup slack] [get_full_name [get_property $worst_setup endpoint]] $buffers \
    [get_property $worst_hold slack] [get_full_name [get_property $worst_hold endpoint]]]
}
