# Load a saved acl_port layout

# Read the corners, both unless one is named
# The SRAMs have one typical view, which serves both corners.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set corners [expr {[info exists env(CORNER)] ? $env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *FAKE* $library]} continue
      read_liberty -corner $corner $library
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Read the layout and the wire values
read_db $env(DESIGN_DB)
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the extracted wires first, if given
# Behind a clock tree the port delays count from the mean clock arrival at
# the registers, which the constraints measure as they are read.
if {[info exists env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $env(SPEF)
  }
}

# Read the constraints
if {[info exists env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC)
if {[info exists env(DERATE_SDC)]} {
  source $env(DERATE_SDC)
}
if {[info exists env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
