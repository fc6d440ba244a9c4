set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# rails and straps would hide the cells
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
