# Routing layers and global-route adjustments
source $platform/fastroute.tcl

# Clock nets are estimated at M5 in every stage before routing, but the router
# took the long macro branch wires to M7, where bank 4's 281 um branch came out
# about 20 ps earlier than its estimate, and others to M3 and M4 with detours
# (run 018). The global router gives this range to clock nets that drive no
# register, which are the trunks and the macro branch wires, so that M4 and M5
# carry them as the estimate assumes. Leaf nets keep the signal range.
set_routing_layers -clock M4-M5

# M4 to M7 keep 10% of their tracks for the detailed router instead of the
# platform's 25%. At the derived outline the wide west-east buses crowd the
# corridor between the macro stacks, while M6 and M7 stayed under 25% used
# (run 023). On run 024's clock tree database two overflow iterations left
# 1,984 overflows at 25% and 791 at 10%, most of them on M4 at the corridor's
# ends. The ECO's incremental global route needs the same setting: with 25%
# it ended congested on run 024's routed database and lost its routes
# (EST-0005).
set_global_routing_layer_adjustment M4-M7 0.10
