# Top layout and congestion pictures

# Read the technology, the cells and the blocks
set platform $env(PLATFORM_DIR)
set project [file normalize [file join [file dirname [info script]] ../..]]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(PARTITION_VIEWS)/acl_port.lef
read_lef $project/views/acl_pll.lef
read_def $env(DEF)
set out $env(OUT_DIR)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Find the spine between the partition pairs
set block [ord::get_db_block]
set spine_west [ord::dbu_to_microns [[[$block findInst u_port0] getBBox] xMax]]
set spine_east [ord::dbu_to_microns [[[$block findInst u_port1] getBBox] xMin]]
set spine [list [expr {$spine_west - 20}] 0 [expr {$spine_east + 20}] [ord::dbu_to_microns [$die yMax]]]

# Route again for the heat map
# The picture needs the routes in this session; the figures come from the
# layout run's own global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

# Draw the die, then the spine with its cells and its congestion
# The drawing commands work only inside the viewer, which runs them and closes.
gui::show "
  gui::set_display_controls Layers/* visible false
  gui::set_display_controls Nets/* visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Blockages/* visible true
  save_image -area {$area} -width 1200 $env(PNG)
  save_image -area {$spine} -resolution 0.1 $out/spine.png
  gui::set_display_controls Instances/* visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  save_image -area {$spine} -resolution 0.2 $out/spine_congestion.png
" false
