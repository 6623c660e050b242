# Picture of the placed layout

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set def [setting PICTURE_DEF build/adm/4_place.def]
set image [setting PICTURE_PNG doc/images/adm_placed.png]

# Read the kit views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $def

# Draw cells and macros without the wires, large enough that the cells show
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
file mkdir [file dirname $image]
set full [file rootname $image]_full.png
save_image -width 900 {*}$options $full

# Shrink it to a small grey picture for the documents
exec convert $full -colorspace Gray -colors 8 -resize 720x PNG8:$image
file delete $full
puts "picture: wrote $image ([file size $image] bytes)"
