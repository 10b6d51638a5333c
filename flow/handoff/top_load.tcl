# Load the final top layout

# Read the corners, slow and fast unless one is named
# The partitions and the PLL come as their own views of each corner.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set project [file normalize [file join [file dirname [info script]] ../..]]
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
  set suffix [string tolower $tag]
  read_liberty -corner $corner $env(PARTITION_VIEWS)/acl_port_$suffix.lib
  read_liberty -corner $corner $project/views/acl_pll_$suffix.lib
}

# Read the layout and the wire values
read_db $env(DESIGN_DB)
source $env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires at every corner
# The kit has one extraction model, so one file serves every corner.
foreach corner $corners {
  read_spef -corner $corner $env(SPEF)
}

# Read the constraints on the built tree
# Port delays count from the mean clock arrival at the registers, which the
# constraints measure on the extracted tree as they are read.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
