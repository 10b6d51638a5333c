# Load a saved top layout

# Read the corners, both unless one is named
# Each corner's files are noted for the scenes of a second mode.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set views $env(PARTITION_VIEWS)
set project [file normalize [file join [file dirname [info script]] ../..]]
set corners [expr {[info exists env(CORNER)] ? $env(CORNER) : {slow fast}}]
define_corners {*}$corners
set corner_libraries [dict create]
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  set suffix [dict get {slow ss fast ff} $corner]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *FAKE* $library]} continue
      lappend libraries $library
    }
  }
  lappend libraries $views/acl_port_$suffix.lib $project/views/acl_pll_$suffix.lib
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  dict set corner_libraries $corner $libraries
}

# Read the layout and its constraints
read_db $env(DESIGN_DB)
read_sdc $env(SDC)
source $env(DERATE_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
