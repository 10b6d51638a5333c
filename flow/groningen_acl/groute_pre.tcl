# Top global route setup

# Set the routing layers
source $::env(TOP_FLOW_DIR)/route_layers.tcl

# Route the PLL's clock nets with the default rule
# The reference clock pin lies at the end of a corridor through the ring
# that is two tracks wide where it meets the PLL, and the tree's
# double-spaced rule needs three there.
foreach iterm [[[ord::get_db_block] findInst u_pll] getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    puts "groute: [$net getName] loses its rule [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
  }
}

# Repair hold on the estimate's margin
# The repair on extracted wires after routing repairs the rest.
set ::env(HOLD_SLACK_MARGIN) $::env(ESTIMATE_HOLD_MARGIN)
