# acl_port tap cells

# Cut rows around the macros and place taps
# The SRAMs abut in their columns, so rows are cut only beside them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.08
