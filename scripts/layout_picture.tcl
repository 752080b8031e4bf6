# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/flow/5_place.def"}]
set image [file normalize [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "doc/images/placed.png"}]]

# Read the views and the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
}
read_def $def
file mkdir [file dirname $image]

# Draw cells and memories, without wires, rails and straps
# The display controls exist only inside the viewer, which runs hidden here.
set draw [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "gui::fit" \
  "save_image -width 640 $image"]
puts "picture: $def -> $image"
gui::show [join $draw "; "] false
