# Write metal revision 1's edit list for a routed 1,000 MHz layout
#
# Reads METAL_LAYOUT (a final .odb) and writes METAL_EDITS_OUT. The sticky bit takes the register file's spare
# group nearest u_regs.write_scratch whose cells drive nothing yet, and the core reset from the driver of a
# copy of rst (through buffers and inverters, of rst's polarity) nearest that group. Every other name is
# fixed by the RTL. The list is the same change for any layout: METAL_REV reads 1, and bit 4 is
# scratch_written, D = ~rst & (scratch_written | write_scratch).

read_db $::env(METAL_LAYOUT)
set block [ord::get_db_block]
set commit [expr {[info exists ::env(METAL_LAYOUT_COMMIT)] ? $::env(METAL_LAYOUT_COMMIT) : "unknown"}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}
proc output_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

set sticky_source [$block findInst {u_regs.write_scratch$_DFF_P_}]
if {$sticky_source eq "NULL"} {
  error "edits: no u_regs.write_scratch\$_DFF_P_ in the layout"
}

# The register file's spare groups, nearest first, with every cell that the change uses unused
set roles {flop0 inv0 inv1 nand20 nor20}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_regs_(g[0-9]+)_flop0$} [$inst getName] -> group]} {
    lappend groups [list [distance_um $inst $sticky_source] $group]
  }
}
if {![llength $groups]} {
  error "edits: no spare group of the register file in the layout"
}
set chosen ""
foreach entry [lsort -real -index 0 $groups] {
  lassign $entry dist group
  set free 1
  foreach role $roles {
    set inst [$block findInst spare_regs_${group}_$role]
    if {$inst eq "NULL" || ($role ne "flop0" && [output_used $inst])} {
      set free 0
    }
  }
  if {$free} {
    set chosen $group
    set chosen_dist $dist
    break
  }
}
if {$chosen eq ""} {
  error "edits: no register file spare group has all of $roles free"
}
set flop [$block findInst spare_regs_${chosen}_flop0]

# The core reset rst is the scan-mode selection after the synchronizer's third flip-flop, whose QN holds rst
# in functional mode. Take the cell on that QN net with the largest tree of buffers and inverters behind it,
# and follow the tree, keeping the nets of rst's polarity: an inverting selection cell gives ~rst.
proc tree_of {net} {
  set nets [list [list $net 0]]
  set seen [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current flips
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUFx|HB|INVx)} $master]} {
        continue
      }
      set flip [expr {[string match INVx* $master] ? 1 : 0}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $seen [$out getNet]] < 0} {
          lappend seen [$out getNet]
          lappend nets [list [$out getNet] [expr {$flips ^ $flip}] $inst [[$out getMTerm] getName]]
        }
      }
    }
  }
  return $nets
}
set stage_3 [$block findInst {u_reset_sync.stage_3$_DFF_P_}]
if {$stage_3 eq "NULL"} {
  error "edits: no u_reset_sync.stage_3\$_DFF_P_ in the layout"
}
set best ""
set best_size 0
foreach iterm [[[$stage_3 findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal] || [regexp {^(BUFx|HB|INVx|SDF|DFF)} $master]} {
    continue
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      set size [llength [tree_of [$out getNet]]]
      if {$size > $best_size} {
        set best_size $size
        set best [list $inst [$out getNet] $master]
      }
    }
  }
}
if {$best eq ""} {
  error "edits: no selection cell on the QN net of u_reset_sync.stage_3"
}
lassign $best select_inst select_net select_master
if {[regexp {^(XOR|XNOR|MAJ)} $select_master]} {
  error "edits: the reset selection cell $select_master has no single polarity"
}
set inverting [regexp {^(OAI|AOI|NAND|NOR)} $select_master]
set copies {}
foreach entry [lrange [tree_of $select_net] 1 end] {
  lassign $entry net flips inst pin
  if {($flips ^ $inverting) == 0} {
    lappend copies [list [distance_um $inst $flop] [$inst getName] $pin [[$inst getMaster] getName]]
  }
}
if {![llength $copies]} {
  error "edits: rst has no buffered copy behind [$select_inst getName] ($select_master)"
}
puts "edits: reset selection [$select_inst getName] ($select_master), [expr {$best_size - 1}] nets behind it, [llength $copies] of rst's polarity"
lassign [lindex [lsort -real -index 0 $copies] 0] reset_dist reset_inst reset_pin reset_master

set out [open $::env(METAL_EDITS_OUT) w]
puts $out "# Metal revision 1 on the 1,000 MHz layout of commit $commit
#
# Generated by scripts/metal_rev1_edits.tcl (make metal-edits) from that layout; do not edit by hand.
#
# connect PIN SOURCE   moves an input pin onto the net that the output pin SOURCE drives
# redrive OLD NEW      hands the net of output pin OLD to output pin NEW, which drives nothing yet
#
# Names are that layout's. The sticky bit is spare flip-flop flop0 of the register file's group $chosen
# ([format %.1f $chosen_dist] um from u_regs.write_scratch), whose QN is the inverse of scratch_written:
# D = ~rst & (scratch_written | write_scratch). The core reset is taken from $reset_inst ($reset_master),
# a copy of rst [format %.1f $reset_dist] um from the group.

# Revision 1: bit 0 moves to its high tie
redrive u_regs.u_metal_rev.g_bit\[0\].u_low/L  u_regs.u_metal_rev.g_bit\[0\].u_high/H

# SCRATCH_WRITTEN on bit 4: the read path takes scratch_written from the spare inverter
redrive u_regs.u_metal_rev.g_bit\[4\].u_low/L  spare_regs_${chosen}_inv0/Y
connect spare_regs_${chosen}_inv0/A                spare_regs_${chosen}_flop0/QN

# scratch_written | write_scratch, from both inverted outputs
connect spare_regs_${chosen}_nand20/A              spare_regs_${chosen}_flop0/QN
connect spare_regs_${chosen}_nand20/B              u_regs.write_scratch\$_DFF_P_/QN

# Cleared by the core reset, taken at a buffered copy of the register file's reset net
connect spare_regs_${chosen}_inv1/A                spare_regs_${chosen}_nand20/Y
connect spare_regs_${chosen}_nor20/A               spare_regs_${chosen}_inv1/Y
connect spare_regs_${chosen}_nor20/B               $reset_inst/$reset_pin
connect spare_regs_${chosen}_flop0/D               spare_regs_${chosen}_nor20/Y"
close $out
puts "edits: group $chosen at [format %.1f $chosen_dist] um, reset copy $reset_inst at [format %.1f $reset_dist] um, written to $::env(METAL_EDITS_OUT)"
