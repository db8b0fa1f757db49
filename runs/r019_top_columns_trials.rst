r019 Top trials to global route: counters in the lane columns, h2c register blocks, clock layers
===============================================================================================

Two trials of the top ran to global route on the RTL of ``8907f09`` with lane views written from the
rebuilt lane's placed database (``LANE_ABSTRACT_DB=build/rsfec_lane/5_place.odb``, a trial tree in the
view's session), so that the top's structure could be judged while the lane was routed. Their flow edits
were committed afterwards as ``8e49fee``. Trial T had the top's clocks on M4 to M7 with M5's RC in the
estimate, as in run r015. Trial T2 held the clocks to M4 and M5 and used those two layers' RC. Both ran
at 8 and 6 threads in build folders of their own, and neither was routed in detail.

Counters in the lane columns
----------------------------

With each lane's counters moved into its correction column, the 640 snapshot bits would have crossed the
south channel to the ring node. The counters now return one 32-bit word for a register select that the
ring node sends, so 131 nets cross instead. Global route of both trials had no overflow (T2: M2 10.7%,
M3 18.2%, M4 5.1%, M5 4.8% of capacity). In T2 the status events into the counters and the new
``cfg_spacing`` stage are no longer among the critical paths (``u_ring_node.cfg_spacing[12]`` into
``gen_lane[3].cfg_spacing_q[12]`` at +19.1 ps; run r015 read -27.8 ps on ``u_lane3/sts_fault[5]`` and
-80.3 ps through the hierarchy on ``cfg_spacing``).

The snapshot words now run from the columns back to the ring node in the west strip, under the 800 ps
crossing bound::

    -36.5  gen_lane[3].u_counters.snap_corrected[17]_reg/QN   u_ring_node.ring_out_data[17]_reg/D
      0.5  gen_lane[3].u_counters.snap_corrected[1]_reg/QN    u_ring_node.ring_out_data[1]_reg/D

Repair at global route took these paths from -224 to -36 ps (997 cells resized). A bound of half a ring
period was tried in the constraints and taken out again (``8376ea1``), because the specification's limits
bound every ``set_max_delay`` at 0.8 ns. The one failing bit is open; the ring node's read multiplexer and
output register stand about 580 um from lane 3's column.

h2c pipe
--------

Each quarter's 136 stage registers are placed at the north end of their column beside ``h2c_in``, and
its 136 ``out_data`` registers at the south end beside ``h2c_out``, four to a row (34 rows). Repair
buffers the nets between them at placement. At global route the global-route repair found one slew
violation in the whole top (run r015 had 105 after routing), and the h2c inputs were at +20.6 ps of
setup. In trial T, before the global-route repair, the tree's estimate had ``h2c_in[454]`` at -84.6 ps
behind three HB4xp67 hold cells, because the ``h2c3_in`` column was clocked 90 ps before the reference
register at SS. Shift hold margin and column spread act together there, and the full route will show
whether the margin of 20 ps holds.

Clock layers
------------

.. list-table::
   :header-rows: 1

   * - Core clock, top registers
     - T (M4 to M7, M5 RC)
     - T2 (M4 and M5, their RC)
   * - mean after the tree (estimate)
     - 647.7 ps
     - 638.8 ps
   * - mean at global route
     - 683.1 ps
     - 652.8 ps
   * - estimate to global route
     - +35.4 ps
     - +14.0 ps
   * - skew at global route
     - 35.2 ps
     - 49.4 ps
   * - setup WNS at SS, global route
     - +20.1 ps
     - +19.1 ps (core_clk group)
   * - FF hold, global route
     - +8.7 ps
     - +9.3 ps

Holding the clocks to the two layers that the estimate uses more than halved the gap between the tree's
estimate and the global route, which is what the padding is sized on. The skew among the top's own
registers grew from 35 to 49 ps, still within the 100 ps limit. The padding is now aimed 14 ps below the
target (``clock_route_rise_ps``), the gap that T2 measured; run r012's -22 ps was measured with the
wider layer range.

Both trials stood above the 595 ps target (652.8 ps at global route in T2), because the mean moved about
27 ps between the padding loop (611.5 ps) and the end of the tree stage. That drift is not explained yet.

Not done
--------

Neither trial was routed in detail, no flat timing ran, and the lane views were from the placed lane, not
the routed one. The top is to be rebuilt on the routed lane's views.
