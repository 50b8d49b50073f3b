# Layout picture from a stage's DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  if {$lef != ""} {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Draw cells, pins and blocks, leave the power grid out
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "picture written to $::env(IMAGE_FILE)"
