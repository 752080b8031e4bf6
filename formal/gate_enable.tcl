# Gated clocks as clock enables

# Give every object a plain name, so that selections match names exactly
yosys rename -unescape

yosys select -write gates.list t:ICGx1_ASAP7_75t_L
set handle [open gates.list]
set gates [split [string trim [read $handle]] "\n"]
close $handle
puts "gate_enable: [llength $gates] clock gates"
if {[llength $gates] == 0} {
  error "gate_enable: no clock gates found"
}

proc read_names {file} {
  set handle [open $file]
  set names {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  close $handle
  return $names
}

# Work inside the flattened top
yosys cd [lindex [split [lindex $gates 0] /] 0]

# Check that scan enable is tied off at every gate
yosys select -assert-none t:ICGx1_ASAP7_75t_L %x:+\[SE\] w:* %i

set moved 0
set seed 0
foreach gate $gates {
  set cell [lindex [split $gate /] end]

  # Find the gate's enable, clock and flip-flops
  yosys rename -scramble-name -seed [incr seed] $cell %x:+\[GCLK\] w:* %i %x:+\[CLK\] c:* %i
  yosys select -write enable.list $cell %x:+\[ENA\] w:* %i
  yosys select -write clock.list $cell %x:+\[CLK\] w:* %i
  yosys select -write flops.list $cell %x:+\[GCLK\] w:* %i %x:+\[CLK\] c:* %i
  set enable [lindex [read_names enable.list] 0]
  set clock [lindex [read_names clock.list] 0]
  if {$enable eq "" || $clock eq ""} {
    error "gate_enable: $cell has no enable or clock wire"
  }

  # Turn each flip-flop into one with a clock enable on the ungated clock
  foreach flop [read_names flops.list] {
    yosys select -assert-count 1 $flop t:\$dff %i
    yosys chtype -set \$dffe $flop
    yosys setparam -set EN_POLARITY 1 $flop
    yosys connect -port $flop EN $enable
    yosys connect -port $flop CLK $clock
    incr moved
  }
}
puts "gate_enable: $moved flip-flops moved to clock enables"

# Check that no gated clock drives anything, then drop the gates
yosys select -assert-none t:ICGx1_ASAP7_75t_L %x:+\[GCLK\] w:* %i %x:+\[CLK\] c:* %i
yosys delete t:ICGx1_ASAP7_75t_L
yosys cd ..
