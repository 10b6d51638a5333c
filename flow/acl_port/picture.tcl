# acl_port layout picture

# Read the technology and the cells
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $env(DEF)

# Draw cells, macros and pins without wires
# The drawing commands work only inside the viewer, which runs them and closes.
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  save_image -resolution 0.25 $env(PNG)
" false
