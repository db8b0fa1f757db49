r018 Lane rebuilt from synthesis with flops kept, margins and the new pulse synchronizer
=====================================================================================

The lane was built again from synthesis in ``build/`` on commits ``ead05d9`` (flow and RTL), ``8083c5d``
(shift constraints) and ``78b5aed`` (shift margin), through detailed route at 4 threads (router 8), and
its final stage ran from the routed database without the post-route ECO (``make ECO_rsfec_lane=0
build/rsfec_lane/9_final.odb``). The ECO ran beside it on a copy of the routed database in a build folder
of its own. The whole sign-off run of this layout is described below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 200 s
     - 0.4 GB
   * - floorplan, grid, global placement, placement
     - 35, 121, 344, 446 s
     - 2.1 GB
   * - tree (functional, shift sessions)
     - 1,556 + 246 s
     - 2.3 GB
   * - global route (functional, shift sessions)
     - 558 + 193 s
     - 3.0 GB
   * - detailed route, 8 threads
     - 10,001 s
     - 15.3 GB

Detailed routing converged to no violation (38,820, 12,348, 11,350, 2,405, 1,536 ... 9, 1, 0), but one
violation stood through 13 passes before the last. Beside it ran only two top trials to global route (2
to 3 GB each), benches, the mutant run and two short sign-off runs on missing layouts, so memory stayed
far from the 47 GB of the machine.

Register matching (rtl)
-----------------------

Synthesis keeps every flop unmerged: arrays become bit-level flops, they stay kept through ``synth``,
and FSM recoding is off. The lane has 10,745 flops after synthesis and 79,402 cells (run r010: 78,324
cells), and its die at 52% utilization is 115.776 x 224.640 um (26,008 um2), under the goal of 26,300 um2.
The outcome of the rtl check is in the sign-off section below.

Setup in the key-equation loop
------------------------------

The placed path shows fanout. ``key_gap[1]`` feeds four gates of the skip-spacing logic (280 ps) and then
``key_start``, which selects the load of every ``theta`` and ``kes_lambda`` register through five
placement buffers (fanouts 4, 12, 39, 50 and 31; 555 ps of the 918 ps arrival at SS, before repair)::

    -28.3  key_gap[1]_reg/QN   u_key_equation.theta[22][2]_reg/D     (placement, ideal clocks)

Wire and logic depth are minor. Repair before routing now keeps 30 ps of setup margin, the loss between
global and detailed route in run r010 (28 ps). At global route the worst path from ``key_gap`` read
+54.7 ps (``theta[21][5]``, with global-route parasitics), so it covers the measured loss with room; the
broadcast buffers were moved to faster cells by repair, and no RTL change was needed.

Shift-mode hold
---------------

A first tree run with 25 ps more hold margin in shift stopped at the buffer limit (RSZ-0060) after
19,409 hold buffers, because most of the 15,740 scan paths sit between 16 and 41 ps of hold. That margin
was taken out again (``78b5aed``): the transmit pointers that routing pushed to -21.3 ps at FF in run
r010 are left to the post-route ECO, which times them on extracted wires. The shift session then added
2,601 hold buffers (+1.4% area) and left +16.0 ps at global route. The scan inputs' minimum delay of
-120 ps in the lane's shift constraints (``8083c5d``) pads each chain head against the top's scan-clock
padding, the cause of flat timing's -90.0 ps in run r015.

Clock insertion
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - target from the lane pin
     - global route
     - routed (final stage)
   * - core_clk
     - 400 ps
     - 422.1 ps (skew 42.8)
     - 391.9 ps (skew 53.6)
   * - rx_clk
     - 348 ps
     - 373.9 ps (skew 19.6)
     - 360.3 ps (skew 18.4)
   * - tx_clk
     - 366 ps
     - 369.9 ps (skew 10.1)
     - 360.1 ps (skew 10.2)

The top adds about 10 ps from its ports to the lane's receive and transmit pins, so the lane clocks reach
the lane's registers about 370 ps after the top's ports, within the 80 ps allowed around 350 ps.

Final stage
-----------

The flow's own extraction at SS reads setup +1.3 ps on the ``cd_data`` input budgets (25.0 ps at global
route) and no failing endpoint.
(At the same SS corner the key-equation paths from ``key_gap`` read +12.8 ps on the final database, so
detailed routing took 42 ps of the 54.7 ps at global route, more than run r010's 28 ps.)

Sign-off
--------

The whole run (``signoff run signoff/rsfec_lane.toml -j 10 --record``, from the tree of ``b7412c1``, with this
layout) took about 40 minutes::

    SIGNOFF FAIL rsfec_lane (not signed off): 23 passed; failed: rtl, crossings, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r010 / r016
     - r018
   * - rtl (register matching)
     - 2,187 of 10,582 registers differ
     - passes; fails only because its pending row was still listed (1,574 of 32,794 compare points rest on
       20,000 random cycles)
   * - crossings
     - passes
     - 3 unlisted crossings, the new pulse synchronizers' source-running levels; listed since, and a run of
       ``--only crossings`` then passed 7 of 7
   * - setup, SS
     - -19.0 ps
     - +7.5 ps (the ``cd_data`` input budgets)
   * - hold, func
     - -1.5 ps at FF
     - passes at every corner
   * - hold, shift
     - -21.3 ps at FF (135 endpoints)
     - -17.8 ps at FF (117 endpoints, transmit buffer entries into ``tx_data``); -2.9 ps at SS (23,
       ``rx_data`` into receive buffer entries)
   * - slew
     - 15 pins, worst 352 ps
     - 4 pins, worst 524 ps, on the unbuffered ``test_mode`` net at the transmit reset synchronizer
   * - mutants, all and control
     - 90% and 85%
     - 90% and 85%, the same six survivors (6, 16, 27, 92, 102, 108)
   * - DRC
     - 0 (56 windows)
     - 0 (56 of 276 windows)
   * - IR, static
     - 0.539%
     - 0.362% VDD, 0.355% VSS
   * - power
     - 36.8 mW
     - 39.1 mW
   * - die, cell area
     - 25,758 and 13,352 um2
     - 26,008 and 13,664 um2

Bench, coverage, gate-level simulation, equivalence, LVS, grid, clocks, routing, the constraints' checks and
the area goal pass.

What is left, and why:

- Shift hold at FF and SS. Both are hold paths between the lane's clock trees in shift, which routing moved
  apart after the flow's shift session had left +16.0 ps. This is what the post-route ECO's shift session
  is for, on the extracted wires. It ran beside the sign-off on a copy of the routed database, and its full
  re-route had not ended when the session closed, so no figure of it stands.
- Slew on ``test_mode``. The net is a constant in both modes, so no repair session buffered it.
  ``flow/rsfec_lane/post_route.tcl`` (``46832a0``) repairs it once with the constant lifted in the ECO's
  functional session, as the top's ECO does; it has not run yet.
- The ``rtl`` and ``crossings`` failures are closed in the configuration (``46832a0`` and the pending
  list). The shift hold and slew misses are pending rows. The whole run has not been repeated since.

The lane's views were written from this layout with the new view step (``make ECO_rsfec_lane=0
lane-views``). The project's own lane-view check and the Gray-bus table ran on it as well; their verdicts
are below.

.. image:: ../doc/images/rsfec_lane_route.png
   :width: 30%
   :alt: Placed-cell density of the routed lane of run r018

The routed lane's placed-cell density (``scripts/layout_picture.py`` on ``9_final.odb``). Two corners, at
the north-east and the south-west, reach over 95% in places; which units fill them was not read.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lane view against the netlist (``scripts/checks/lane_view.py``, sign-off's SS and FF parasitics)
     - PASS, largest view less netlist -0.6 ps (``cw_data[10]``) over every port class
   * - Gray buses (``scripts/checks/gray_bus.py --lane-only``)
     - PASS, worst spread 30.3 ps and worst delay 342.8 ps (``tx_write_gray`` at SS), 4 buses at SS, TT
       and FF; the top was not measured
   * - flat timing, scan flush, SLVT share, IR sum
     - not run, because no top exists on this lane

The Gray-bus table of this run is in the integration notes (``doc/generated/gray_bus.rst``).
