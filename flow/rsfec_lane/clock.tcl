# CLOCK TREE
# Three roots, one after each rsfec_clock_mux (core, rx, tx). Scan shares them through the muxes.
set clock_roots {u_core_clock_mux u_rx_clock_mux u_tx_clock_mux}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_cluster 20
set clock_sink_diameter 40
set clock_min_layer M4

# The platform estimates clock wires at 51 ohm/um, M5 has 19, so trees are estimated on M5.
set clock_wire_layer M5

# Root nets keep no non-default rule, because repair_timing after the tree stops with ODB-0445 otherwise.
set clock_ndr none

# Lane timing views for the top are written once a corner, each in a session of its own.
set clock_view_corners {SS FF}

# INSERTION DELAY
# Targets are mean arrivals at the registers from each lane clock pin. The top's trunk reaches the lane's
# core_clk pin after about 195 ps and its lane-clock ports after about 10 ps, so that every register sees
# 595 ps of core clock and 350 ps of lane clock from the top's ports.
# The lane clocks aim above 340 ps by what run r010 lost between the tree's estimate and the routed
# view (rx 331.6 ps, tx 308.4 ps at SS), because flat timing of run r015 read them at 342.9 ps and
# 325.6 ps through the top.
set clock_insertion_ps {core_clk 400 rx_clk 348 tx_clk 366}
set clock_skew_limit_ps {core_clk 100 rx_clk 80 tx_clk 80}
set clock_mux_of {core_clk u_core_clock_mux rx_clk u_rx_clock_mux tx_clk u_tx_clock_mux}
set clock_insertion_tolerance_ps 10
set clock_padding_buffer BUFx4_ASAP7_75t_L
set clock_padding_limit 40
# In shift every multiplexer passes scan_clk, and padding after a multiplexer delays its registers in
# shift too. The routed lane of runs r024 and r029 clocked the transmit registers 115.5 ps (SS) and
# 82.5 ps (FF) after the core registers in shift, behind nine padding buffers after the transmit
# multiplexer, and the transmit buffer's entries into tx_data missed shift hold by 7.6 ps at FF. With five
# of them ahead of its functional input (run r031) the worst such pair stood 76 ps apart at FF, but the
# shift repair, sized on estimates that misjudge the routed transmit tree by 25 to 38 ps (run r024), left
# those inputs without delay: -23.5 ps on 52. With every padding buffer ahead (run r032) no transmit path
# misses shift hold. Functional mode sees the same chain either way. The receive tree stands with the core
# tree in shift (455.4 and 453.4 ps at SS), so its padding stays after its multiplexer.
set clock_padding_ahead {tx_clk 40}
# With the padding ahead, the transmit registers take scan_clk about 250 ps before the core registers, and
# tx_data then changes that much before the scan edge that the top's registers see. The transmit
# multiplexer's scan input is padded in shift alone (flow/common/shift_trees.tcl) until its registers stand
# 40 ps ahead of the core registers, which keeps the transmit buffer's entries into tx_data free of shift hold.
set shift_tree_muxes {u_core_clock_mux u_tx_clock_mux}
set shift_tree_lead_ps 40
