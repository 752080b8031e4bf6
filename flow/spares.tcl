# Spare cell groups

# Sourced by the placement stage between global and detailed placement, with $block and $dbu set and the
# band's edges in $band_west, $band_east (um) and $band_low, $band_high (database units).

# Group mix
# The control logic maps mostly to AND-OR gates and inverters, so an AO21 joins the plain gates, and an
# AO22 with an inverter stands in for the 2-input multiplexer that the kit lacks.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L  2
  xor2  XOR2x2_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  ao21  AO21x1_ASAP7_75t_L  1
  buf   BUFx2_ASAP7_75t_L   2
  hold  HB1xp67_ASAP7_75t_L 2
  inv   INVx1_ASAP7_75t_L   2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

# Regions by instance prefix, longest first, with the clock of their registers
set spare_regions {
  dequant   u_assemble.g_vertex clk
  assemble  u_assemble          clk
  intake    u_intake            clk
  lane0     g_lane[0]           clk
  lane1     g_lane[1]           clk
  memo      u_memo              clk
  fill      u_fill              clk
  regs      u_regs              clk
  bridge    u_reg_bridge        cfg_clk
  stream    u_stream            clk
  directory u_directory         clk
}

# Add a region for each lane beyond the second, which only the wider derivatives have
for {set lane 2} {$lane < 4} {incr lane} {
  set present 0
  foreach inst [$block getInsts] {
    if {[string first "g_lane\[$lane\]." [string map {\\ {}} [$inst getName]]] == 0} {
      set present 1
      break
    }
  }
  if {!$present} {
    break
  }
  set index [expr {[lsearch -exact $spare_regions "g_lane\[[expr {$lane - 1}]\]"] + 2}]
  set spare_regions [linsert $spare_regions $index lane$lane "g_lane\[$lane\]" clk]
}
set spare_groups_wanted 40
set spare_reach [expr {22.0 * $dbu}]
set spare_rows 3

set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_clock_of {region} {
  foreach {name prefix clock} $::spare_regions {
    if {$name eq $region} {
      return $clock
    }
  }
  error "spares: no region $region"
}

proc spare_region_of {name} {
  set name [string map {\\ {}} $name]
  foreach {region prefix clock} $::spare_regions {
    set length [string length $prefix]
    if {[string equal -length $length $prefix $name] && [string index $name $length] in {. \[}} {
      return $region
    }
  }
  return ""
}

# Label every logic cell with a region: its own prefix, else that of the nearest named cell in the netlist
# Clock, scan and wide nets join every unit to every other, so the walk leaves them out.
set label [dict create]
set queue {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  set region [spare_region_of [$inst getName]]
  if {$region ne ""} {
    dict set label [$inst getName] $region
    lappend queue $inst
  }
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set region [dict get $label [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK GCLK SE SI clk}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 48} {
      continue
    }
    foreach other $pins {
      set neighbour [$other getInst]
      set name [$neighbour getName]
      if {![dict exists $label $name] && [[$neighbour getMaster] getType] eq "CORE" && ![[$neighbour getMaster] isBlock]} {
        dict set label $name $region
        lappend queue $neighbour
      }
    }
  }
}

# Collect each region's cell locations
set points [dict create]
foreach {region prefix clock} $spare_regions {
  dict set points $region {}
}
dict for {name region} $label {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  dict lappend points $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set labelled [dict size $label]
puts "spares: $labelled of $logic_cells logic cells labelled with a region"

# Share the groups out by cell count, one at least a region
set plan {}
foreach {region prefix clock} $spare_regions {
  set count [llength [dict get $points $region]]
  if {!$count} {
    error "spares: region $region ($prefix) has no cells"
  }
  lappend plan $region [expr {max(1, round($spare_groups_wanted * double($count) / $labelled))}]
}

# Put each region's groups at the centres of k-means clusters of its cells
proc spare_kmeans {points count} {
  set step [expr {max(1, [llength $points] / 2000)}]
  set sample {}
  for {set index 0} {$index < [llength $points]} {incr index $step} {
    lappend sample [lindex $points $index]
  }
  set sx 0.0
  set sy 0.0
  foreach point $sample {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set centres [list [list [expr {$sx / [llength $sample]}] [expr {$sy / [llength $sample]}]]]
  while {[llength $centres] < $count} {
    set far ""
    set far_distance -1
    foreach point $sample {
      set nearest 1e30
      foreach centre $centres {
        set d [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        set nearest [expr {min($nearest, $d)}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far $point
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $sample {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < $count} {incr index} {
        set centre [lindex $centres $index]
        set d [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      lassign [lindex $sums $best] x y n
      lset sums $best [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [expr {$n + 1}]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] x y n
      if {$n} {
        lset centres $index [list [expr {$x / $n}] [expr {$y / $n}]]
      }
    }
  }
  return $centres
}
set targets {}
foreach {region count} $plan {
  foreach centre [spare_kmeans [dict get $points $region] $count] {
    lappend targets [list $region {*}$centre]
  }
}

# Rows outside the band, with the intervals that fixed cells and hard blockages take
set band_x0 [expr {round($band_west * $dbu)}]
set band_x1 [expr {round($band_east * $dbu)}]
proc spare_in_band {x0 y0 x1 y1} {
  return [expr {$x1 > $::band_x0 && $x0 < $::band_x1 && $y1 > $::band_low && $y0 < $::band_high}]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc spare_take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    spare_take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y spans} $rows {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      spare_take $y [$box xMin] [$box xMax]
    }
  }
}

# A span is free if one row holds it whole and nothing fixed overlaps it
proc spare_free {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::rows $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside || [spare_in_band $x0 $y $x1 [expr {$y + $::row_height}]]} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
        return 0
      }
    }
  }
  return 1
}

# Sample points along the rows outside the band, every fourth row and every 2 um
set samples {}
set row_index 0
foreach y [lsort -integer [dict keys $rows]] {
  if {[incr row_index] % 4} {
    continue
  }
  foreach span [dict get $rows $y] {
    lassign $span x0 x1
    set line {}
    for {set x $x0} {$x < $x1} {incr x [expr {2 * $dbu}]} {
      lappend line $x
    }
    lappend line $x1
    foreach x $line {
      if {![spare_in_band $x $y $x [expr {$y + $row_height}]]} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
      }
    }
  }
}

# Add groups where a row point is farther than the reach from every group, in the region of the nearest cell
proc spare_farthest {targets samples} {
  set far ""
  set far_distance -1
  foreach point $samples {
    set nearest 1e30
    foreach target $targets {
      set d [expr {hypot([lindex $point 0] - [lindex $target 1], [lindex $point 1] - [lindex $target 2])}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $far_distance} {
      set far_distance $nearest
      set far $point
    }
  }
  return [list $far $far_distance]
}
set added 0
while 1 {
  lassign [spare_farthest $targets $samples] far far_distance
  if {$far_distance <= $spare_reach} {
    break
  }
  set region ""
  set best 1e30
  dict for {name cells} $points {
    foreach point [lrange $cells 0 end] {
      set d [expr {abs([lindex $point 0] - [lindex $far 0]) + abs([lindex $point 1] - [lindex $far 1])}]
      if {$d < $best} {
        set best $d
        set region $name
      }
    }
  }
  lappend targets [list $region {*}$far]
  incr added
  puts [format "spares: a group added in %s at (%.1f, %.1f) um, %.1f um from the others" $region \
    [expr {[lindex $far 0] / double($dbu)}] [expr {[lindex $far 1] / double($dbu)}] [expr {$far_distance / double($dbu)}]]
}

# Split a group's cells over its rows, widest first into the emptiest row
set spare_cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $kind$index $master [[$db findMaster $master] getWidth]]
  }
}
set spare_layout [lrepeat $spare_rows {}]
set widths [lrepeat $spare_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $spare_cells] {
  set row 0
  for {set index 1} {$index < $spare_rows} {incr index} {
    if {[lindex $widths $index] < [lindex $widths $row]} {
      set row $index
    }
  }
  lset spare_layout $row [concat [lindex $spare_layout $row] [list $cell]]
  lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
}
set group_width [expr {[tcl::mathfunc::max {*}$widths] + 2 * $site_width}]

# Find the free spot nearest a point for a block of rows of the given width
proc spare_spot {x y width rows} {
  set core [$::block getCoreArea]
  set row_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $::row_height) * $::row_height}]
  set step [expr {4 * $::site_width}]
  set start_x [expr {[$core xMin] + round(double($x - $width / 2 - [$core xMin]) / $step) * $step}]
  set best ""
  set best_cost 1e30
  for {set dy -24} {$dy <= 24} {incr dy} {
    set y0 [expr {$row_y + $dy * $::row_height}]
    for {set dx -150} {$dx <= 150} {incr dx} {
      set x0 [expr {$start_x + $dx * $step}]
      set cost [expr {hypot($x0 + $width / 2 - $x, $y0 + $rows * $::row_height / 2 - $y)}]
      if {$cost >= $best_cost} {
        continue
      }
      set free 1
      for {set row 0} {$row < $rows && $free} {incr row} {
        set free [spare_free [expr {$y0 + $row * $::row_height}] $x0 [expr {$x0 + $width}]]
      }
      if {$free} {
        set best [list $x0 $y0]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error [format "spares: no free spot near (%.1f, %.1f) um" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  return $best
}

# Place a cell on its row with the row's orientation, fixed
proc spare_put {inst x y} {
  foreach span [dict get $::rows $y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      $inst setOrient [lindex $span 2]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  spare_take $y [$box xMin] [$box xMax]
}

# Create the groups
set clock_nets [dict create clk [[$block findBTerm clk] getNet] cfg_clk [[$block findBTerm cfg_clk] getNet]]
set spare_insts {}
set spare_nets {}
set spare_flops {}
set number 0
set placed {}
foreach target [lsort -index 0 $targets] {
  lassign $target region x y
  set clock [spare_clock_of $region]
  set base [format "spare_%s_g%02d" $region $number]
  lassign [spare_spot $x $y $group_width $spare_rows] x0 y0
  set high [odb::dbNet_create $block ${base}_high]
  set low [odb::dbNet_create $block ${base}_low]
  lappend spare_nets $high $low
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {$x0 + $site_width}]
    foreach cell [lindex $spare_layout $row] {
      lassign $cell kind master width
      set inst [odb::dbInst_create $block [$db findMaster $master] ${base}_$kind]
      spare_put $inst $x [expr {$y0 + $row * $row_height}]
      set x [expr {$x + $width}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch -glob -- $kind,$pin {
          tiehi*,H { $iterm connect $high }
          tielo*,L { $iterm connect $low }
          flop*,CLK { $iterm connect [dict get $clock_nets $clock] }
          flop*,D { $iterm connect $low }
          flop* {}
          nor2*,A - nor2*,B - oai22*,A* - oai22*,B* { $iterm connect $high }
          default {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
      if {[string match flop* $kind]} {
        lappend spare_flops $inst
      } else {
        lappend spare_insts $inst
      }
    }
  }
  puts [format "spares: %s at (%.2f, %.2f) um, clock %s" $base [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $clock]
  lappend placed [list $region [expr {$x0 + $group_width / 2}] [expr {$y0 + $spare_rows * $row_height / 2}]]
  incr number
}

# Check the reach from where the groups stand
lassign [spare_farthest $placed $samples] far far_distance
puts [format "spares: farthest sampled row point (%.1f, %.1f) um, %.1f um from a group's centre" \
  [expr {[lindex $far 0] / double($dbu)}] [expr {[lindex $far 1] / double($dbu)}] [expr {$far_distance / double($dbu)}]]
if {$far_distance > 25.0 * $dbu} {
  error "spares: a row point is farther than 25 um from every group"
}

# Keep repair, sizing and hold insertion off the spare gates and their tie nets
# The flip-flops stay free until the clock tree is built, since the tree builder stops on a sink
# that is dont_touch.
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Stand each metal revision bit's tie cells side by side, fixed, where the placer put the loaded one
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_regs.u_metal_rev.*} [$inst getName]] && [regexp {^TIE(HI|LO)x1} [[$inst getMaster] getName]]} {
    dict lappend pairs [join [lrange [split [$inst getName] .] 0 end-1] .] $inst
  }
}
if {[dict size $pairs] != 8} {
  error "spares: found [dict size $pairs] metal revision bits, not 8"
}
dict for {bit cells} $pairs {
  if {[llength $cells] != 2} {
    error "spares: metal revision bit $bit has [llength $cells] tie cells"
  }
  set loaded ""
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set loaded $inst
      }
    }
  }
  if {$loaded eq ""} {
    error "spares: neither tie cell of metal revision bit $bit is loaded"
  }
  set box [$loaded getBBox]
  set width [expr {2 * [[[lindex $cells 0] getMaster] getWidth]}]
  lassign [spare_spot [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width 1] x0 y0
  set x $x0
  foreach inst [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $cells] {
    spare_put $inst $x $y0
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "spares: [dict size $pairs] metal revision bits, each with its tie cells side by side"

# Report the groups by region
set count [expr {[llength $spare_insts] + [llength $spare_flops]}]
puts [format "spares: %d groups, %d cells (%d added for reach), %.2f%% of %d logic cells" $number $count $added \
  [expr {100.0 * $count / ($logic_cells + $count)}] [expr {$logic_cells + $count}]]
foreach {region prefix clock} $spare_regions {
  set groups 0
  foreach target $targets {
    if {[lindex $target 0] eq $region} {
      incr groups
    }
  }
  puts [format "spares: region %-9s %5d cells, %2d groups" $region [llength [dict get $points $region]] $groups]
}
global_connect
