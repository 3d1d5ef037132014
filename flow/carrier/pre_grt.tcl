# Global route set-up

# Give the stage's timing repair the partition's margins. They are set here
# and not in the design settings, because the floorplan's setup repair would
# read them too.
set ::env(SETUP_SLACK_MARGIN) $::env(CARRIER_GRT_SETUP_MARGIN)

# Hold gets 15 ps here against the tree stage's 10 ps. From this stage's
# estimate to sign-off, 99% of the endpoints within 40 ps of a hold miss
# at FF lost at most 14.9 ps, and the SRAM input registers up to 24.0 ps,
# since their launch clock came 22.3 ps and their capture clock 9.4 ps
# earlier on the extracted tree (carrier-route-5). A 25 ps margin put in
# 5,130 hold buffers, after which the route needed extra iterations for
# overflow (carrier-grt-6, stopped), so the timing ECO takes the rest.
set grt_hold_margin 15
set ::env(HOLD_SLACK_MARGIN) $grt_hold_margin

# Lower the routing-resource reduction from the technology set-up's 0.25.
# The placer keeps 0.25, which spreads the bands, and global route gets
# the extra tracks that the bands north and south of the array need for
# their east-west wires. M2 keeps more back for pin access.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M5 0.15

# Route the clock on M3 to M5. Left to the signal range, global route put
# most of the tree's guides on M1 to M3, and the leaves of the SRAM input
# registers read 85 ps of slew at the slow corner against the tree's
# estimate of 54 ps on M5 (run carrier-cts-3).
set_routing_layers -clock M3-M5
