# tofd_top clock-domain crossings, functional mode

source constraints/ring_crossings.sdc

# Top ring node: core registers over the ring, and the core reset status
ring_bridge_crossings u_ring_node.u_core_bridge core_clk 667
ring_status_crossing {u_core_reset.hold_stage[1]*} u_ring_node.u_core_up
