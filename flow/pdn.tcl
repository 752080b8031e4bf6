# Power grid

set checkpoint $::env(RESULTS_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] kit.tcl]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Estimate the densest supply current
# Cell power comes from the slow Liberty at an activity of 0.2 and is doubled for the clock
# tree and wires that do not exist yet. The logic is packed at the placement density of 0.6,
# and each memory draws the specification's power over its own outline, which is the denser
# load. The drop limit applies at the typical supply of 0.7 V.
set supply 0.70
set_power_activity -input -activity 0.2
set power [sta::design_power [sta::cmd_corner]]
set cell_power [expr {2 * ([lindex $power 7] + [lindex $power 11])}]
set cell_area 0.0
set memory_power 0.0
set density 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch [$master getName] {
    fakeram_256x64 { set watts 3e-3 }
    fakeram_256x128 { set watts 5e-3 }
    default {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
  }
  set memory_power [expr {$memory_power + $watts}]
  set density [expr {max($density, $watts / $supply / $area)}]
}
set density [expr {max($density, $cell_power / $supply / ($cell_area / 0.6))}]
puts [format "grid: cells %.1f mW, memories %.1f mW, %.1f mA, densest load %.2f uA/um2" \
  [expr {1e3 * $cell_power}] [expr {1e3 * $memory_power}] \
  [expr {1e3 * ($cell_power + $memory_power) / $supply}] [expr {1e6 * $density}]]

# Strap widths, and the pitches that stay fixed
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m7_width 0.544
set m8_width 1.6
set m6_cut_pitch 0.078

# Ohms per square of a metal, or per cut of a via, as the platform's RC file sets them
proc resistance {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getResistance]
}
set rail_resistance [expr {1.0 / ($rail_width / [resistance M1] + $rail_width / [resistance M2])}]

# Find the widest M7 and M8 pitch that keeps the drop within half the 3% limit
# The other half is left to the GPU's grid above the M8 pins, because the drops add.
# Each term is a strap fed from both ends by the layer above, sag = i * r * pitch^2 / 8,
# plus the via stacks at the crossings.
set budget [expr {0.5 * 0.03 * $supply}]
foreach pitch {32.0 28.8 25.6 22.4 19.2 16.0 12.8 9.6 6.4} {
  set m7_pitch $pitch
  set m8_pitch $pitch
  set rails [expr {$density * $rail_pitch * $rail_resistance * $m5_pitch ** 2 / 8}]
  set stack [expr {$density * $rail_pitch * $m5_pitch * ([resistance V2] + [resistance V3] + [resistance V4])}]
  set m5_sag [expr {$density * $m5_pitch * [resistance M5] / $m5_width * $m6_pitch ** 2 / 8}]
  set v5 [expr {$density * $m5_pitch * $m6_pitch * [resistance V5] / (floor($m5_width / 0.072) * floor($m6_width / 0.072))}]
  set m6_sag [expr {$density * $m6_pitch * [resistance M6] / $m6_width * $m7_pitch ** 2 / 8}]
  set v6 [expr {$density * $m6_pitch * $m7_pitch * [resistance V6] / (floor($m6_width / $m6_cut_pitch) * floor($m7_width / $m6_cut_pitch))}]
  set m7_sag [expr {$density * $m7_pitch * [resistance M7] / $m7_width * $m8_pitch ** 2 / 8}]
  set v7 [expr {$density * $m7_pitch * $m8_pitch * [resistance V7] / (floor($m7_width / 0.078) * floor($m8_width / 0.078))}]
  set drop [expr {$rails + $stack + $m5_sag + $v5 + $m6_sag + $v6 + $m7_sag + $v7}]
  puts [format "grid: M7/M8 pitch %5.1f um, drop %.2f mV (rails %.2f, stack %.2f, M5 %.2f, M6 %.2f, M7 %.2f, vias %.2f)" \
    $pitch [expr {1e3 * $drop}] [expr {1e3 * $rails}] [expr {1e3 * $stack}] [expr {1e3 * $m5_sag}] \
    [expr {1e3 * $m6_sag}] [expr {1e3 * $m7_sag}] [expr {1e3 * ($v5 + $v6 + $v7)}]]
  if {$drop <= $budget} {
    break
  }
}
if {$drop > $budget} {
  error [format "grid: no strap pitch keeps the drop within %.1f mV" [expr {1e3 * $budget}]]
}
puts [format "grid: M7 and M8 straps every %.1f um, drop %.2f mV of %.1f mV, M7 use %.1f%%" \
  $m7_pitch [expr {1e3 * $drop}] [expr {1e3 * $budget}] [expr {200 * $m7_width / $m7_pitch}]]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the supply pins on M8
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch \
  -offset [strap_offset $core_width $m5_width 0.072 $m5_pitch]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [strap_offset $core_height $m6_width $m6_spacing $m6_pitch]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.256 -pitch $m7_pitch \
  -offset [strap_offset $core_width $m7_width 0.256 $m7_pitch]
# Space the M8 pair by 1.2 um, because M8 wider than 1 um needs 1 um beside long runs
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.2 -pitch $m8_pitch \
  -offset [strap_offset $core_height $m8_width 1.2 $m8_pitch] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts, because the generated arrays break the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}

# Memories, joined from their M4 pins to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check that both nets hold together and reach every memory and supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supply_pins

# Check that no pass-through pin sits on a track that an M6 strap covers
set m6 [$tech findLayer M6]
set covered 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m6 || [$wire isVia]} {
        continue
      }
      foreach port [get_ports ray_state_*] {
        foreach pin [[$block findBTerm [get_full_name $port]] getBPins] {
          foreach box [$pin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y > [$wire yMin] - [$m6 getPitch] && $y < [$wire yMax] + [$m6 getPitch]} {
              incr covered
            }
          }
        }
      }
    }
  }
}
if {$covered} {
  error "grid: $covered pass-through pins lie on tracks under M6 straps"
}
puts "grid: pass-through tracks clear of the M6 straps"

# Save the checkpoint
write_db $results/2_pdn.odb
write_def $results/2_pdn.def
