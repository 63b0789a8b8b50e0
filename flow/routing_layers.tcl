# Routing layers and global-route adjustments
source $platform/fastroute.tcl

# Clock nets are estimated at M5 in every stage before routing, but the router
# took the long macro branch wires to M7, where bank 4's 281 um branch came out
# about 20 ps earlier than its estimate, and others to M3 and M4 with detours
# (run 018). The global router gives this range to clock nets that drive no
# register, which are the trunks and the macro branch wires, so that M4 and M5
# carry them as the estimate assumes. Leaf nets keep the signal range.
set_routing_layers -clock M4-M5
