# Settings of the top's ECO on the routed layout (flow/top/eco_repair.tcl)

# Setup slack at SS that a partition's port inputs should reach, and the
# buffer and most stages that may clock the partition later to reach it
export TOP_ECO_SETUP_TARGET = 12
export TOP_ECO_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TOP_ECO_CLOCK_DELAY_STAGES = 4

# Largest distance of a port register's clock arrival from the port
# registers' mean at SS, 5 ps inside the specification's 50 ps
export TOP_ECO_PORT_SKEW = 45

# Farthest that a moved port register may lie from a register of the leaf
# that it joins
export TOP_ECO_LEAF_DISTANCE = 10

# Hold margin of the ECO's repair, for the extraction of its new nets
export TOP_ECO_HOLD_MARGIN = 4

# Buffer that takes the farther half of a net's loads where the net is
# over the slew limit
export TOP_ECO_SPLIT_CELL = BUFx16f_ASAP7_75t_L

# Slew that the partitions' input pins are held to, 20 ps inside the
# 320 ps that the kit's Liberty allows, for the extraction of new nets
export TOP_ECO_PIN_SLEW = 300

# Longest line between two buffers of the chain that the slew repair puts
# from a driver that it does not size to the net's farthest load: a net
# over the slew limit gets a buffer beside its driver and one more buffer
# for each further step of this length
export TOP_ECO_REPEAT_DISTANCE = 80

# Slew that the nets which the ECO changes are held to in its repair
# session, where they are estimated from placement: a buffer that repair
# put on 65 loads of the reset net read 160 ps there and 350 ps at FF in
# the extraction of run top-eco-1, so the estimate is held to half the
# kit's 320 ps
export TOP_ECO_SLEW_LIMIT = 150

# Loads above which a net that the ECO changed is split in its repair
# session, whatever its estimated slew
export TOP_ECO_SPLIT_FANOUT = 24

# Delay buffer that the shift mode's hold repair puts in front of a
# register, the cell that the kit's hold repair uses here
export TOP_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R

# Worst setup paths at SS that the ECO may take around a buffer tree of a
# net with more than TOP_ECO_SPLIT_FANOUT loads
export TOP_ECO_BYPASS_PATHS = 20
