set platform_dir $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $pnr_dir/slice/ltr_slice.lef
read_def $pnr_dir/$::env(STAGE).def

# cells are far below a pixel at this scale, so the picture shows their density
save_image -resolution 0.4 \
  -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} \
  -display_option {"Shape Types/Pins" false} \
  -display_option {"Heat Maps/Placement Density" true} \
  $::env(IMAGE)
