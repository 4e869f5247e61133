set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's technology and cell views, which sign-off reads too
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
