# Four-copy trial picture

set platform $::env(FOUR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(FOUR_SLICE_LEF)
read_lef $::env(FOUR_MONITOR_LEF)
read_def $::env(FOUR_DEF)

# Draw the whole top, then the channel and keep-out of the second copy
# M8 to Pad are hidden, because the abstract's blockages there cover the
# copies whole.
set hidden {}
foreach layer {M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FOUR_PICTURE)
save_image -width 1000 -area {280 60 420 120} {*}$hidden $::env(FOUR_DETAIL)
puts "four-copy: wrote $::env(FOUR_PICTURE) and $::env(FOUR_DETAIL)"
