# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef [lindex [glob $platform/lef/asap7_tech_1x_*.lef] 0]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, SRAMs, pins and blockages, without the power grid or, on a
# routed layout, the signal wires that would hide the cells
set show_wires [expr { ![info exists ::env(PICTURE_WIRES)] || $::env(PICTURE_WIRES) }]
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $show_wires] \
  -display_option [list Nets/Clock $show_wires] \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
