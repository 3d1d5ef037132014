# Global route set-up

# Give the stage's timing repair the partition's margins. They are set here
# and not in the design settings, because the floorplan's setup repair would
# read them too.
set ::env(SETUP_SLACK_MARGIN) $::env(CARRIER_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CARRIER_HOLD_MARGIN)

# Lower the routing-resource reduction from the technology set-up's 0.25.
# The placer keeps 0.25, which spreads the bands, and global route gets
# the extra tracks that the bands north and south of the array need for
# their east-west wires. M2 keeps more back for pin access.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M5 0.15
