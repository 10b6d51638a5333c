# acl_port repair margins

# Setup and hold margins, in ps
# The stages before routing time estimated wires, which put more load on
# the clock tree than extraction finds, so hold repair there pads some
# paths too much and others too little. Those stages repair only hold
# misses of more than 10 ps; the repair on extracted wires then repairs all
# hold with 10 ps in hand, since hold inside a partition reads a few ps
# worse in flat timing across both levels than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export ESTIMATE_HOLD_MARGIN = -10
