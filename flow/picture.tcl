# Layout picture from a DEF, without the supply nets
read_lef $::env(KIT)/lef/sg13g2_tech.lef
read_lef $::env(KIT)/lef/sg13g2_stdcell.lef
read_lef $::env(KIT)/lef/$::env(SRAM_MACRO).lef
read_def $::env(LAYOUT_DEF)

save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(LAYOUT_IMAGE)
