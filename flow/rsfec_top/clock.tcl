# CLOCK TREE
# Two roots, after the core and ring clock muxes. Each lane has its own tree inside, so the top's core
# tree is balanced against the latency in the lane's timing view.
set clock_roots {u_core_clock_mux u_ring_clock_mux}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_sink_cluster 20
set clock_sink_diameter 40
set clock_min_layer M4
set clock_wire_layer M5
set clock_ndr none

# The tree builder puts macros on a tree of their own and clocks them early. The delay-line clock pins
# are taken off before the tree is built and joined to the register tree afterwards.
set clock_detached_pins {fakeregfile_128x64 {rclk wclk}}
