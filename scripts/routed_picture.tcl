# Routed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(LAYOUT_DEF)
set image [file normalize $::env(LAYOUT_IMAGE)]

# Read the views and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
}
read_def $def
file mkdir [file dirname $image]

# Draw cells, memories and the wires of M6, where the pass-through runs
# Other layers, fill, taps and the grid would hide the floorplan. The display controls exist
# only inside the viewer, which runs hidden here.
set draw [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Layers/M6" visible true} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Shape Types/Pins" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Nets/Signal" visible true} \
  {gui::set_display_controls "Nets/Clock" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Detailed view" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "gui::fit" \
  "save_image -width 800 $image"]
puts "picture: $def -> $image"
gui::show [join $draw "; "] false
