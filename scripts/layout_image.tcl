# layout picture from a DEF
# openroad -no_splash scripts/layout_image.tcl, with QT_QPA_PLATFORM=offscreen,
# LAYOUT_DEF and LAYOUT_IMAGE in the environment
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# cells and macros without the power grid above the rails
set hidden {}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend hidden [list "Layers/$layer" false]
}
set options [concat {*}[lmap item $hidden { list -display_option $item }]]
save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)
exit
