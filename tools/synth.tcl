# Mattock-CVD synthesis with gatesyn

set options [dict merge {-lanes 3 -vts LVT -threads 4 -effort medium} $argv]
foreach key {-top -sources -sdc -netlist -reports -stages} {
    if {![dict exists $options $key]} { error "synth.tcl needs $key" }
}
set reports [dict get $options -reports]
file mkdir $reports
puts "synthesis: [dict get $options -top] with LANES = [dict get $options -lanes], Vt [dict get $options -vts]"

# Read standard cells at SS first, so that times are in ps, and the macros last
set platform $env(FLOW_HOME)/platforms/asap7
set tags {LVT L RVT R SLVT SL}
foreach vt [dict get $options -vts] {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that the layout or scan swap cannot take
# Only rising-edge flip-flops with an SDFH twin stay (DFFHQNx1 to x3), so that every register can become a
# scan flip-flop after the floorplan. The weak xp cells are barred as in the kit's own flow, for pin access.
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDFH* *SDFL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count [dict get $options -threads]

# Keep registers as written, for scan and for equivalence checking
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top [dict get $options -top] -parameter LANES=[dict get $options -lanes] {*}[dict get $options -sources]
link_design
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Keep every instantiated clock gate, also one whose enable is constant
set_dont_touch [get_cells *.u_icg]

# Keep both ties of every metal revision bit, so that a metal-only change can swap them
set_dont_touch [get_cells {*.u_metal_rev.g_bit*.u_high *.u_metal_rev.g_bit*.u_low}]

# Build
synthesize -effort [dict get $options -effort] -stages [dict get $options -stages]

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
report_results

# Write the netlist and the constraints that go with it
write_netlist [dict get $options -netlist]
set source [open [dict get $options -sdc]]
set text [read $source]
close $source
set copy [open [file rootname [dict get $options -netlist]].sdc w]
puts -nonewline $copy [netlist_names $text]
close $copy
puts "synthesis: wrote [dict get $options -netlist]"
