# Floorplan

source [file join [file dirname [info script]] kit.tcl]

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design mattock_cvd
read_constraints $::env(SDC_FILE)
check_constrained

# Sum the cell and memory areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the level's frozen outline
# Each level's core was sized at 46% of its first synthesized netlist, near 3:2, in steps of 2.16 um
# in height and 0.432 um in width, so that rows, sites and the M3 to M5 tracks land on its edges. It no
# longer follows the netlist: a netlist that needs more than half of it stops the flow.
source $::env(LEVEL_TCL)
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > 0.50} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core, more than 50%%" [expr {100 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Find the memories by wrapper and bank
set stream {}
set memo {}
set directory {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    lappend directory $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {stream\D*(\d+)} $name -> bank]} {
    lappend stream [list $bank $inst]
  } elseif {$master eq "fakeram_256x64" && [regexp {memo\D*(\d+)} $name -> bank]} {
    lappend memo [list $bank $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: memory $name ($master) belongs to no known unit"
  }
}
if {[llength $stream] != 4 || [llength $memo] != 4 || [llength $directory] != 1} {
  error "floorplan: found [llength $stream] stream, [llength $memo] memo and [llength $directory] directory banks, expected 4, 4 and 1"
}
set stream [lmap entry [lsort -integer -index 0 $stream] {lindex $entry 1}]
set memo [lmap entry [lsort -integer -index 0 $memo] {lindex $entry 1}]
set directory [lindex $directory 0]

# Place the memories
# Each facing pair is an MY bank with its pins east and an R0 bank with its pins west, so
# that one channel serves both banks' logic and hold buffers. The channel is the rows of at
# least 14 um, whole sites, plus a halo on each side, so it comes out a little over 18 um.
set bank_width 16.72
set bank_height 42.0
set directory_height 84.0
set halo 2.0
set channel_rows 14.0
set site 0.054
set west $margin
set south $margin
set east [expr {$margin + $core_width}]
set north [expr {$margin + $core_height}]
set middle [expr {$margin + $core_width / 2}]
set row_span [expr {ceil($channel_rows / $site - 1e-6) * $site}]

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set rows_start [snap_up [expr {$west + $bank_width + $halo}] $west $site]
set pair_offset [expr {$rows_start + $row_span + $halo}]
set middle_left [snap_down [expr {$middle - $row_span / 2 - $halo - $bank_width}] $west $site]
set rows_start [snap_up [expr {$middle_left + $bank_width + $halo}] $west $site]
set middle_right [expr {$rows_start + $row_span + $halo}]
set east_bank [expr {$east - $bank_width}]
set rows_end [snap_down [expr {$east_bank - $halo}] $west $site]
set east_pair [expr {$rows_end - $row_span - $halo - $bank_width}]
set top_row [expr {$north - $bank_height}]

# Stream banks on the north edge, in the north-west corner and in the middle
set stream_places [list \
  [list $west $top_row MY] \
  [list $pair_offset $top_row R0] \
  [list $middle_left $top_row MY] \
  [list $middle_right $top_row R0]]

# Directory in the north-east corner, pins facing west
set directory_places [list [list $east_bank [expr {$north - $directory_height}] R0]]

# Memo banks in the south-west and south-east corners
set memo_places [list \
  [list $west $south MY] \
  [list $pair_offset $south R0] \
  [list $east_pair $south MY] \
  [list $east_bank $south R0]]

foreach inst [concat $stream [list $directory] $memo] place [concat $stream_places $directory_places $memo_places] {
  lassign $place x y orientation
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Check that the memories are legal
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [concat $stream [list $directory] $memo]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps [$other getName]"
    }
  }
}
puts "floorplan: memories inside the core, on grid and apart"

# Cut the rows around the memories and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells out of the memories' halos
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, $west)}] [expr {max([$box yMin] / double($dbu) - $halo, $south)}] \
    [expr {min([$box xMax] / double($dbu) + $halo, $east)}] [expr {min([$box yMax] / double($dbu) + $halo, $north)}]]
}

# Place the pass-through on M6, bit i of both edges on one track, below the directory
# Every free M6 track between the straps takes a bit, so that the band is about 18 um tall and
# clears the memo banks. The placement stage keeps the crossbars' cells out of it.
set m6 [[ord::get_db_tech] findLayer M6]
set band_top [expr {int([[$directory getBBox] yMin] - $halo * $dbu)}]
set m6_offset [strap_offset $core_height $m6_width $m6_spacing $m6_pitch]
set straps {}
for {set y [expr {$south + $m6_offset}]} {$y < $north} {set y [expr {$y + $m6_pitch}]} {
  lappend straps $y [expr {$y + $m6_width + $m6_spacing}]
}
set clearance [expr {($m6_width / 2 + [$m6 getPitch] / double($dbu)) * $dbu}]
set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  set free [expr {$y < $band_top}]
  foreach strap $straps {
    if {abs($y - $strap * $dbu) < $clearance} {
      set free 0
    }
  }
  if {$free} {
    lappend tracks $y
  }
}
set tracks [lsort -integer -decreasing $tracks]
set width [llength [get_ports ray_state_in*]]
if {[llength [get_ports ray_state_out*]] != $width} {
  error "floorplan: ray_state_in and ray_state_out differ in width"
}
set pin_y {}
for {set bit 0} {$bit < $width} {incr bit} {
  set y [lindex $tracks [expr {$width - 1 - $bit}]]
  lappend pin_y $y
  place_pin -pin_name "ray_state_in\[$bit\]" -layer M6 -location [list 0 [expr {$y / double($dbu)}]] -force_to_die_boundary
  place_pin -pin_name "ray_state_out\[$bit\]" -layer M6 -location [list $die_width [expr {$y / double($dbu)}]] -force_to_die_boundary
}
set pass_low [lindex $pin_y 0]
set pass_high [lindex $pin_y end]
puts [format "floorplan: pass-through on M6 from y %.3f to %.3f um" [expr {$pass_low / double($dbu)}] [expr {$pass_high / double($dbu)}]]

# Check that the band clears the memo banks
set memo_top [expr {max([[[lindex $memo 0] getBBox] yMax], [[[lindex $memo 3] getBBox] yMax])}]
set band_bottom [expr {int($memo_top + $halo * $dbu)}]
if {$pass_low < $band_bottom} {
  error [format "floorplan: the pass-through reaches down to y %.3f um, into the memo banks' halo" [expr {$pass_low / double($dbu)}]]
}

# Keep the pass-through stages within 20 um of their edges, each register beside its track
# Slices of about 1 um, each holding the registers of the bits whose pins lie in it, save the
# wires between the stages from changing tracks where every M6 track is taken.
set reach [expr {int(16 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stage_low [expr {max($band_bottom, $pass_low - int(0.5 * $dbu))}]
set stage_low [expr {[$core yMin] + ($stage_low - [$core yMin]) / $row_height * $row_height}]
set stage_high [expr {min($band_top, $pass_high + int(0.5 * $dbu))}]
set slice_rows 4
set slices [expr {max(1, ($stage_high - $stage_low) / ($slice_rows * $row_height))}]
set slice_height [expr {$slice_rows * $row_height}]
foreach side {in out} x0 [list [$core xMin] [expr {[$core xMax] - $reach}]] {
  set groups {}
  for {set slice 0} {$slice < $slices} {incr slice} {
    set region [odb::dbRegion_create $block pass_${side}_$slice]
    $region setRegionType INCLUSIVE
    set y0 [expr {$stage_low + $slice * $slice_height}]
    set y1 [expr {$slice == $slices - 1 ? $stage_high : $y0 + $slice_height}]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $reach}] $y1
    lappend groups [odb::dbGroup_create $region pass_${side}_$slice]
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    set slice [expr {min($slices - 1, ([lindex $pin_y $bit] - $stage_low) / $slice_height)}]
    set group [lindex $groups $slice]

    # Follow the port through at most two buffers or inverters to its register
    set net [[$block findBTerm "ray_state_$side\[$bit\]"] getNet]
    set register NULL
    for {set depth 0} {$depth < 3 && $register eq "NULL"} {incr depth} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {($side eq "in") != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        $group addInst $inst
        if {[[$inst getMaster] isSequential]} {
          set register $inst
        } else {
          foreach pin [$inst getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && ($side eq "in") == [$pin isOutputSignal]} {
              set next [$pin getNet]
            }
          }
        }
      }
      set net $next
      if {$net eq "NULL"} {
        break
      }
    }
    if {$register eq "NULL"} {
      error "floorplan: ray_state_$side\[$bit\] reaches no register"
    }
  }
  puts [format "floorplan: %d pass-through %s registers in %d slices of %.2f um within %.1f um of the edge" \
    $width $side $slices [expr {$slice_height / double($dbu)}] [expr {($reach + [$core xMin]) / double($dbu)}]]
}

# Place the other pins by the pin plan (specification, Floorplan, pin plan)
# Every bus stands in one run on its edge, bit 0 at the west end, one pin on every second M5 track
# (0.096 um), and each interface's handshake pins stand together beside its bus. A run is a start
# and the ports in order from west to east, each named by its port or bus, whose bits the query
# finds and orders. The runs keep the interfaces where release 1.0 had them along the edges: scan,
# register port, configuration clock and reset over the north-west stream pair (4 ns and 10 ns
# clocks), the fill port over the rows between the stream pairs, clk and rst_n in the channel of the
# middle pair, the hits east of clk in that channel, and the triangle port on the south edge over
# the rows east of the south-west memo pair.
set pin_layer M5
set pin_tracks 2
set pin_width 0.024
set pin_depth 0.084

# The rows between two memories' halos along an edge
proc rows_between {west_bank east_bank} {
  global halo dbu
  return [list [expr {[[$west_bank getBBox] xMax] / double($dbu) + $halo}] \
    [expr {[[$east_bank getBBox] xMin] / double($dbu) - $halo}]]
}
set fill_rows [rows_between [lindex $stream 1] [lindex $stream 2]]
set south_rows [rows_between [lindex $memo 1] [lindex $memo 2]]

# Each run: edge, where it stands (start X: its west pin at X um; centre A B: centred between A and
# B um; after PORT N: its west pin N pin steps east of that port's pin) and its ports. The starts
# and spans are release 1.0's, taken from the west edge over the north-west stream pair and from the
# core's middle elsewhere, so that a wider core keeps them over the same banks and channels: its scan,
# register and configuration pins began 1.884, 39.708 and 43.932 um east of the core, rst_n and clk
# stood 3.996 um west and 3.108 um east of the middle, the triangle data ended 7.932 um west of it
# and the side fields spanned 7.908 to 12.708 um east of it. The triangle run stands over the rows of
# that span, east of the south-west memo pair's halo, and the fill run over the rows between the
# stream pairs.
set pin_runs [list \
  [list north [list start [expr {$west + 1.884}]] {scan_in}] \
  [list north [list start [expr {$west + 39.708}]] {scan_out}] \
  [list north [list start [expr {$west + 43.932}]] {scan_mode scan_en reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata cfg_rst_n cfg_clk}] \
  [list north [concat centre $fill_rows] {fill_tdata fill_tvalid fill_tready fill_tlast}] \
  [list north [list start [expr {$middle - 3.996}]] {rst_n}] \
  [list north [list start [expr {$middle + 3.108}]] {clk}] \
  [list north {after clk 2} {hit_valid hit_ready hit_slot hit_triangle hit_tag}] \
  [list south [list centre [lindex $south_rows 0] [expr {$middle - 7.932}]] {tri_data tri_valid tri_ready tri_error}] \
  [list south [list centre [expr {$middle + 7.908}] [expr {$middle + 12.708}]] {tri_tag tri_triangle tri_slot}]]

# The pin tracks: every second track of the layer's grid, from its first
set layer [[ord::get_db_tech] findLayer $pin_layer]
set grid_x [[$block findTrackGrid $layer] getGridX]
set pin_x {}
for {set index 0} {$index < [llength $grid_x]} {incr index $pin_tracks} {
  lappend pin_x [lindex $grid_x $index]
}
set pin_step [expr {[lindex $pin_x 1] - [lindex $pin_x 0]}]

# The index of the pin track nearest to X um
proc pin_track {x} {
  global pin_x dbu
  set first [lindex $pin_x 0]
  set step [expr {[lindex $pin_x 1] - $first}]
  set index [expr {int(round(($x * $dbu - $first) / double($step)))}]
  if {$index < 0 || $index >= [llength $pin_x]} {
    error [format "floorplan: no pin track near x %.3f um" $x]
  }
  return $index
}

# The ports of a name: the port itself, or the bus's bits in order from bit 0
proc ports_of {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_full_name $port] eq $name} {
    return [list $name]
  }
  set bits {}
  foreach port [get_ports -quiet "$name\[*\]"] {
    if {![regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [get_full_name $port] -> bit]} {
      error "floorplan: [get_full_name $port] is no bit of $name"
    }
    lappend bits [list $bit [get_full_name $port]]
  }
  if {![llength $bits]} {
    error "floorplan: the pin plan names $name, which is no port or bus"
  }
  set bits [lsort -integer -index 0 $bits]
  for {set i 0} {$i < [llength $bits]} {incr i} {
    if {[lindex $bits $i 0] != $i} {
      error "floorplan: bus $name has no bit $i"
    }
  }
  return [lmap entry $bits {lindex $entry 1}]
}

# Set the runs
set placed [dict create]
set taken [dict create]
foreach run $pin_runs {
  lassign $run edge where names
  set ports [concat {*}[lmap name $names {ports_of $name}]]
  set count [llength $ports]
  switch [lindex $where 0] {
    start {
      set first [pin_track [lindex $where 1]]
    }
    centre {
      lassign [lrange $where 1 2] low high
      set first [pin_track [expr {($low + $high) / 2 - ($count - 1) * $pin_step / (2.0 * $dbu)}]]
    }
    after {
      lassign [lrange $where 1 2] port steps
      if {![dict exists $placed $port]} {
        error "floorplan: the run of [lindex $names 0] follows $port, which no earlier run places"
      }
      set first [expr {[dict get $placed $port] + $steps}]
    }
    default {
      error "floorplan: the run of [lindex $names 0] stands at '$where'"
    }
  }
  if {$first + $count > [llength $pin_x]} {
    error "floorplan: the run of [lindex $names 0] runs off the edge"
  }
  set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $ports $i]
    set track [expr {$first + $i}]
    if {[dict exists $placed $name]} {
      error "floorplan: two runs take $name"
    }
    if {[dict exists $taken $edge,$track]} {
      error "floorplan: $name and [dict get $taken $edge,$track] take one pin track"
    }
    set x [expr {[lindex $pin_x $track] / double($dbu)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
    dict set placed $name $track
    dict set taken $edge,$track $name
  }
  puts [format "floorplan: %-5s %7.3f to %7.3f um, %3d pins: %s" $edge [expr {[lindex $pin_x $first] / double($dbu)}] \
    [expr {[lindex $pin_x [expr {$first + $count - 1}]] / double($dbu)}] $count $names]
}

# Stop on a port that no run takes
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match ray_state_* $name] && ![dict exists $placed $name]} {
    error "floorplan: no run of the pin plan takes port $name"
  }
}
puts "floorplan: [dict size $placed] pins by the pin plan"

# Save the checkpoint
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
