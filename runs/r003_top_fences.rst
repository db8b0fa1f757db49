r003 Top floorplan with fences, and placement of both levels at the mission clock
===============================================================================

The top was placed with the lane abstract of commit ``eda3eef`` (lane core_clk WNS +85.5 ps after placement),
first as the trial floorplan left it and then with the fixes below. Timing is setup at SS with 5% OCV
derates, 3% uncertainty and ideal clocks.

Diagnosis
---------

The trial top overflowed by 9,911 on M2, M4 and M6. The congestion map put 9,706 of the 9,713 overflowing
cells inside lanes 1 to 3, where the lane abstract blocks M2 to M6 and the top's M7 runs north-south only, so
no horizontal track crosses a lane. Every net that crossed a lane from west to east overflowed: one tie cell
drove all 914 constant macro pins across the die, scan chains were stitched in bands across the die, and the
correction, h2c and counter logic had no fences.

After the fences and channel buffering, the remaining misses were fanouts from one register to many
registers in a narrow channel::

     slack  startpoint                            endpoint
    -129.8  u_core_reset_sync.settled_reg/QN      gen_lane[3].u_correct.write_pointer[6]_reg/D
    -120.9  u_ring_node.u_sync_ring_up.q_reg/QN   gen_lane[2].u_counters.live_corrected[27]_reg/D
    -132.2  u_core_reset_sync.settled_reg/QN      gen_lane[0].u_counters.snap_corrected[26]_reg/D
     -76.3  gen_lane[3].u_counters.take_snapshot_reg/QN   gen_lane[3].u_counters.snap_uncorrectable[6]_reg/D

Fixes
-----

- Flow (commit ``b413d6f``): tie cells per module, scan chains inside one fence, nine exclusive fences (west
  strip for the ring node and counters, one correction fence and one h2c fence per column), nets that span
  columns buffered at each channel's foot in the south channel, a repeater every 150 um at most.
- RTL (commits ``eda3eef`` and ``7594b52``): each correction block and each counter block synchronizes the core
  reset itself, and each counter block takes the snapshot pulse from its own register.
- Flow: setup repair at placement for the top, where single registers drive about 300 flops along the
  9 um wide west strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, state
     - core_clk WNS (ps)
     - TNS (ps)
     - Failing
     - Other clocks WNS (ps)
     - Overflow at placement
   * - Top, trial floorplan (lane view before ``11f1c36``)
     - -94.1
     - -312
     - 7
     - >= +420
     - 9,911
   * - Top, fences and channel buffering (``b413d6f``)
     - -129.8
     - -11,506
     - 163
     - >= +429
     - 0
   * - Top, local reset synchronizers (``7594b52``)
     - -76.3
     - -2,829
     - 67
     - >= +450
     - 0
   * - Top, setup repair at placement (``b4efc3d``)
     - -6.3
     - -6.3
     - 1
     - rx +589.6, tx +450.5, ring +3,610
     - 0
   * - Lane (``eda3eef``)
     - +85.5
     - 0
     - 0
     - rx +590.1, tx +316.6
     - 0

The one remaining top endpoint is lane 3's ``sts_symbols`` into its counter register in the west strip, 600 um
away (-6.3 ps, 0.7% of the period). The lane holds 85,208 placed cells at 49.1% utilization in a die of
115.776 x 222.480 um. The top die is 599.616 x 239.760 um (2.50:1), its widest channel 11.880 um, and the
floorplan check passes on both levels (``scripts/check_floorplan.tcl``).

The picture of the placed top is ``doc/images/rsfec_top_place.png`` and of the lane
``doc/images/rsfec_lane_place.png``, both drawn by ``scripts/layout_picture.py`` from the placed databases.

Not checked in this run: hold and the FF corner, the clock trees (none is built yet), routing.
