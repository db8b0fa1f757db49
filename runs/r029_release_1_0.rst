r029 Release 1.0: make signoff and make handoff from a clean checkout
=====================================================================

Commit ``e58f3ae`` was cloned into a new folder, its ``build`` linked to an empty folder, and run there::

    make signoff RUN_rsfec_lane=r029 RUN_rsfec_top=r029
    make handoff RUN_rsfec_lane=r029 RUN_rsfec_top=r029

``make signoff`` built both levels from synthesis, signed off the lane and then the top (``signoff run`` with
its default job count and no ``--record``), wrote the hand-off views and ran the own checks. Elapsed:
4 h 29 min for ``make signoff`` (05:38 to 10:07 UTC), 52 s for ``make handoff``. Peak memory 16.9 GB
(the lane's detailed route). Three trials (run r030) ran beside it, niced below it.

The build repeats the layouts of runs r024 (lane) and r028 (top) exactly: the final DEFs, the top's
synthesized netlist and the lane's SS view have the same md5 as that build folder's, and the flows' final
reports are the same line for line. The release's figures are therefore those of runs r025 and r028, now
from one clean run.

.. image:: ../doc/images/rsfec_top_route_r029.png
   :width: 600

The routed top of this run (placed-cell density, ``scripts/layout_picture.py`` on the final database).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - lane synthesis to global route (both sessions each)
     - 120 + 15 + 59 + 135 + 271 s, tree 504 + 94 s, global route 279 + 87 s
     - 3.0 GB
   * - lane detailed route (8 threads)
     - 4,430 s
     - 15.7 GB
   * - lane final stage; views SS, TT, FF
     - 230 s; 171, 136, 151 s
     - 3.4 GB
   * - top synthesis to global route
     - 11 + 12 + 125 + 39 + 58 s, tree 321 + 81 s, global route 128 + 50 s
     - 2.4 GB
   * - top detailed route (8 threads)
     - 720 s
     - 7.0 GB
   * - top post-route ECO (func round; shift round with the full re-route)
     - 96 + 912 s
     - 12.5 GB
   * - top final stage
     - 220 s
     - 5.4 GB
   * - lane sign-off; top sign-off
     - 967 s; 1,783 s (DRC the longest)
     - 
   * - own checks (Gray buses 1,231 s, flat timing 1,817 s)
     - about 1 h 2 min
     - 

Sign-off
--------

Lane::

    SIGNOFF OPEN rsfec_lane (not signed off): 27 passed; open: slack; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

The open item is the two shift hold rows, with run r028's figures: -3.0 ps at SS on 11 of 21,478 endpoints
(``rx_data[2]`` into the receive buffer) and -7.6 ps at FF on 33 (the transmit buffer's entries into
``tx_data``). Setup +9.8 ps, IR, DRC on the 56 windows drawn, gate-level simulation, LVS and the mutants
(survivors 6, 16, 92, 102 and 108, as in run r028) pass. ``record`` passes here (run r028 ran with
``--record`` and read it not applicable).

Top::

    SIGNOFF OPEN rsfec_top (not signed off): 26 passed; open: slack, electrical, constrained, levels;
    not applicable: frozen, antenna, rebuilt, faults

The open items are run r028's, with the same figures: func setup -27.6 ps at SS on 1 of 12,828 endpoints
(``u_ring_node.u_sync_ring_up.q_reg`` into ``gen_lane[3].u_counters.take_snapshot_reg``), ``scan_out[12]``
of each lane -4.1 ps against the 800 ps bound, 2 slew pins at SS in both modes (``wire5648/A`` 348.6 ps),
the receive-data hold rows (-288.4, -199.1 and -151.1 ps at SS, TT and FF on the 512 receive bits) and the
two constrained rows in shift, which are the 'tool:' rows and were tried again here with signoff 1.6d,
unchanged, and the lane's OPEN. Every pending row covers its item, so the run reads OPEN, not FAIL. IR
(1.193% on VDD), power (286.6 mW), clocks (port skew within 47.1 ps), LVS, routing, DRC on 305 of 1,525
windows and the mutants (survivors 18, 93, 104 and 110) pass.

Own checks
----------

``make signoff`` ran ``make own-checks`` with the run names set (it then exits 1, "failed: own-checks",
for flat timing alone)::

    SCAN FLUSH PASS (rsfec_lane, rsfec_top); floorplan 0 failed (both levels); XPROP PASS
    slvt_share PASS total 0.22% (lane 0.22%, top 0.22%)
    ir_sum PASS worst sum 1.557% on VDD (VDD 1.557%, VSS 1.420%)
    gray_bus PASS worst spread 30.2 ps (tx_write_gray lane SS), worst delay 341.9 ps, 20 buses at SS/TT/FF
    lane_view PASS largest view less netlist -0.6 ps (ev_data[158])
    flat_timing FAIL worst setup -27.6 ps (core_clk func SS), worst hold -52.9 ps (scan_clk shift SS),
      22 lane pin classes off their view by more than 5 ps in some mode and corner, 13307 misses

The figures equal run r028's. ``make doc-tables RUN_rsfec_lane=r029 RUN_rsfec_top=r029`` in the release
checkout wrote the generated tables, which differ from run r028's in the run names alone.

Hand-off
--------

``make handoff`` ran inside ``make signoff`` and again on its own afterwards, both PASS::

    note: lane LEF against lane GDS: 849 LEF pins, 849 GDS labels (849 on their LEF pin)
    note: top LEF against top GDS: 2399 LEF pins, 2399 GDS labels (2399 on their LEF pin)
    note: the lane inside the top GDS matches the lane GDS in all 139 cells
    handoff PASS 40 files in /tmp/release_r029/build/handoff, manifest .../MANIFEST (commit e58f3ae; 2 distinct SPEF)

The views are generated into the build folder and not committed.

Release
-------

No level says SIGNOFF PASS, so ``signoff run --release`` was not run. Release 1.0 is this commit's design,
handed off with the views above and not signed off; every open item is a row of ``signoff/pending`` with its
figure and cause.
