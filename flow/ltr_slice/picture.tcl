set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Misc/Instances/Physical" visible false
save_image -resolution 0.25 $::env(IMAGE)
