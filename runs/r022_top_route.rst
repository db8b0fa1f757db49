r022 Top routed: the h2c hold chains and the shift session's setup cost
=======================================================================

The top of run r021 was built again from floorplan on the same lane views (run r018's final stage) and
taken through detailed route, the final stage and a whole sign-off run. Two edits of the h2c register
placement (``eb4897b``, ``47503b3``) came from a probe of run r021's route; the layout signed off here is the
one of ``47503b3`` (``make ECO_rsfec_top=0``: the post-route ECO was not run, for time).

.. image:: ../doc/images/rsfec_top_route_r022.png
   :width: 640
   :alt: Routed top of run r022: placed-cell density, with dense hold-buffer areas at the north end of each
         h2c channel and beside the delay-line stacks

The routed top (placed-cell density from the final database, ``scripts/layout_picture.py``).

Why run r021's route did not converge
-------------------------------------

Run r021's detailed route was still at 10,201 violations after seven passes. Its global-route database was
routed again for two passes at 14 threads with the violations written out (a probe outside the flow;
14 threads ran the first pass no faster than 8). Of the 14,464 violations after the second pass, 11,450
(79%) lay in the north 40 um of the four h2c channels and 1,795 (12%) in their south ends; M3 shorts,
M3 spacing and end-of-line rules led. The nets there were the h2c stage registers' data and scan inputs.
The flops were not the bulk of the cells: each stage register's data input carried a chain of about nine
hold and input buffers (``HB4xp67`` and ``BUFx4`` cells from the four hold sessions, the inputs' hold budget
being 0 ps from the mean clock arrival) and each scan input one more, and the repair set them beside their
register. Lane 3's channel held 1,244 such cells in its north 40 um.

Two placements of the h2c registers
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Placement of each quarter's 136 stage and 136 out_data registers
     - Detailed route
   * - run r021: blocks of four registers a row at the fence ends
     - 21,918 and 14,464 after the first two passes; 10,201 after seven (not finished)
   * - ``eb4897b``: two a row, 16 rows from the fence end
     - 13,025 at 60% of the first pass against 11,089 for run r021; stopped
   * - ``47503b3``: one every third row over half of the column
     - 13,954, 2,613, 1,959, 84, 42, 42, 1, 1, 0: clean in 2,277 s at 8 threads, peak 10.7 GB

With the registers spread, lane 3's channel held 664 hold cells at global route, none of them in a block.

The shift session's cost in func setup
--------------------------------------

The final stage read setup at SS of -345.5 ps on 239 endpoints, where the global-route report had read
-33.9 ps. The global-route stage has two sessions, func and then shift hold, and its summary is written
by the func session. Timing both databases again with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Database
     - func setup WNS at SS
     - TNS
   * - run r021, after the func session (reported then as +20.1 ps, without the ports)
     - -12.2 ps (the ``scan_out`` ports)
     - -47.7 ps
   * - run r021, after the shift session
     - -654.5 ps (``h2c_in`` into a stage register)
     - -246,717 ps
   * - this run, after the func session
     - -13.0 ps (``cfg_spacing`` into lane 3; the ``scan_out`` ports -12.2 ps)
     - -60.7 ps
   * - this run, after the shift session
     - -370.8 ps (lane 1's write pointer into a delay-line macro's ``ren_in``)
     - -21,039 ps

The shift session's hold repair (1,010 buffers at global route, 4,907 in the tree stage) guards setup
only in the mode it times, whose scan clock has a 10 ns period. It put ``HB4xp67`` cells (120 to 150 ps
each at SS) on logic that the functional paths share: the correction channels' pointers into the
delay-line macros, and the ring node's crossings into ``cfg_spacing`` and the request synchronizer. The
figure run r021's record gives for global route (+20.1 ps) was the func session's and did not hold either.

A bound for repair alone (``4a5b223``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While shift hold is repaired, every path between registers is now held to the core period less its
setup uncertainty (912.8 ps), so that the repair refuses a buffer that func setup can't afford; port
paths keep their shift budgets. Rebuilt from this run's placement in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - this run
     - with the bound
   * - shift hold buffers, tree stage and global-route stage
     - 4,907 and 1,010
     - 139 and 228
   * - shift hold after the tree stage (h2c inputs)
     - -64.3 ps, TNS -4,718 ps
     - -64.3 ps, TNS -4,908 ps
   * - shift hold after the global-route stage
     - +23.4 ps
     - -11.5 ps on 1 endpoint
   * - func setup at SS after the shift session
     - -370.8 ps, TNS -21,039 ps
     - -116.0 ps (``h2c_in`` into stage registers), TNS -13,422 ps
   * - the ring node's crossings
     - -159.1 ps
     - -10.0 ps

The h2c inputs' hold chains still cost func setup, because the bound does not cover port paths.
The trial was then routed (clean after eight passes, 3,607 s at 8 threads at low priority beside the
sign-off run's DRC, 9.5 GB) and taken through the final stage, without sign-off: func setup at SS -96.6 ps
on 126 endpoints (TNS -4,104 ps; this run's final stage -345.5 ps on 239, TNS -13,625 ps), worst on the ring
node's ``u_sync_ring_up`` into lane 3's ``take_snapshot``, then the h2c inputs (-74.2 ps). The core clock
read 507.1 to 776.5 ps, as here, since the tree is the same.

Core clock
----------

Spread over 110 um, the h2c stage and out_data groups keep one root each, and on 136 sinks the tree
builder made no leaf clusters (``Leaf buffers 0``, average sink wire 49 um against 6 um in run r021). At
global route the core mean was 605.0 ps with 140.0 ps of skew (the stage registers of lanes 0 to 2 at
635 to 677 ps on average), and the final stage's extracted figures read 569.5 ps mean, 505.9 ps earliest
and 789.0 ps latest. A trial that cut each group into four roots of 34 registers read 716.1 ps at its
latest after the tree and was dropped (not committed).

Whole sign-off
--------------

``signoff run signoff/rsfec_top.toml -j 12 --record`` on the layout of ``47503b3`` with the lane's run
r020 (r018's layout) in place took 4,813 s and peaked at 17.4 GB::

    PASS  drc          3 of 3 items passed, 4801 s
            note: the deck ran on 305 of the die's 1525 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL rsfec_top (not signed off): 24 passed; failed: clocks; open: slack, electrical,
    constrained, levels; not applicable: frozen, antenna, rebuilt, faults, record

Passing: routing (0 router violations), DRC on the windows drawn, LVS, IR (1.19% VDD, 8.3 mV), power
(289.7 mW with each lane at its run's 39.09 mW), placement, grid, macros, sdc, exceptions, corners,
parasitics, crossings, rtl, equiv, gate-level simulation, bench, coverage, mutants (93.3% of all, 85% of the
control mutants) and goals (die 145,477 um2).

Failing or open, each with its pending row rewritten to this run:

- clocks (fails, no pending row): clock slew at TT 180.9 ps against 60 ps on 318 of 5,301 clock pins, the h2c
  out_data and stage registers at the end of their leafless trees; port skew 219.5 ps at SS against 47.1 ps
  on 364 of 1,088 port registers.
- slack: func setup -345.5 ps on 348 endpoints; ``scan_out[12]`` of each lane -10.4 ps; func hold at SS
  -285.3 ps on the 512 receive data bits (the 'tool:' row, tried again); at TT and FF the receive bits and
  also real misses on the late h2c and correction clocks (``h2c_in[271]`` -63.3 ps, lane 1's write flags
  into a delay-line macro -52.8 ps at FF); shift hold -87.2 ps at FF on 199 h2c inputs.
- electrical: 452 slew pins at SS, worst 1.849 ns on the ``test_mode`` net (below).
- constrained (the two 'tool:' rows of shift mode, tried again, unchanged) and levels (the lane's OPEN).

Mutant survivors of the top's configuration: 18 (``u_tx_fifo.u_alive_sync`` first stage resets to 1, the
kind of top 17 of run r013), 93, 104 and 110 (as in run r013), and 22, which is new: bit 9 of lane 1's
``cfg_spacing_q``, the register stage added in each correction channel, stuck at 0. No bench check catches
it yet; it stays listed.

Own checks and hand-off
-----------------------

``make own-checks`` on this top and the lane of run r018 (sign-off run r020): scan flush PASS on both levels
(16 chains of 5,301 flops at the top), XPROP PASS, ``slvt_share`` PASS (0.29%: lane 0.22%, top 1.26%),
``ir_sum`` PASS (VDD 1.554%, VSS 1.423% summed). The floorplan check FAILED on the top: it still expected the
counters in the west strip and nine fences, 5,142 cells "in a wrong fence". It now follows the floorplan
(``8afbe1c``), passes on this top and fails on a copy with one counter register moved into the west fence.
The Gray-bus check took 20 minutes a corner through the top and, with flat timing after it, was still
running when this record was written; neither has a figure here.

``make handoff RUN_rsfec_lane=r020 RUN_rsfec_top=r022`` on this build folder (not a clean checkout): PASS,
40 files; lane LEF and GDS agree on 849 pins, top LEF and GDS on 2,399. The top views were written one
session a corner (``make top-views``, about 8 minutes for the three).

What is still wrong, and why
----------------------------

- Func setup: the shift session's hold buffers on shared logic (above). The repair of the next run holds
  shift setup between registers to the core period, for repair alone.
- The core tree of the spread h2c groups (above).
- The ``test_mode`` net: one port buffer drives 600 um to the four lanes and the five channel buffers
  (1.85 ns slew at SS). The net is a constant in both modes, so no repair buffered it; the post-route ECO,
  not run here, is the stage that repairs it.
- The four ``scan_out`` ports behind the lanes' chain 12 (-10.4 ps against the 800 ps bound through the
  lane's view, as in run r021).
