r044 Top with each transmit port's padding fitted to its func setup: trial, one slew pin over
==============================================================================================

This run lays the top out again from placement on run r042's final lane, in the working copy's build
folder, with ``make layouts bump-sources`` on ``f28f1ac`` (8 threads, 11 for the detailed route). The lane was
not laid out again. The run is to mend flat timing's shift hold on the transmit outputs of run r043. It is
not signed off and is not handed off: runs r042 and r043 stay the layouts handed off.

Change
------

``f28f1ac``: before the setup repair of the tree stage and of the global route, each transmit port takes the
slowest of 17 padding pairs (from two ``HB4xp67`` RVT to two ``BUFx4`` SLVT, all 0.378 um wide) that keeps 9 ps
of func setup, and the repairs hold the pair and the port's driver with dont_touch (``flow/rsfec_top/eco.tcl``).
The pairs and the target come from run r043's routed top: per-port setup with sign-off's parasitics, the delay
of every pair on ``tx1_data[99]`` at SS and FF, and each port's flat shift hold. Placement and the tree are
otherwise those of run r043 (the placement log is the same line for line).

Stages
------

Stage times: placement 100 s, tree 513 s and its shift hold session 253 s, global route 383 s and 127 s,
detailed route 1,680 s, ECO 219 s (functional round) and 2,343 s (shift round and route), trim 2,157 s,
flavour stage 41 s and its sessions, final 385 s. Every route ended with 0 violations.

- Tree stage: the fit left 352 ports on ``HB4xp67`` SLVT + LVT, 87 on two SLVT ``HB4xp67``, 4 below the target
  with the fastest pair (worst 8.2 ps on placement estimates).
- Global route: the fit again, 4 ports below it (worst 7.7 ps); after the stage's repair, placement and
  incremental route the transmit outputs read +3.4 ps at worst on its estimates, core setup +12.0 ps.
- Flavour stage: 34 endpoints below its 10 ps setup target at SS, all transmit outputs; 35 cells swapped
  faster, among them padding cells from ``HB4xp67`` LVT to SLVT and port drivers to SLVT. Its slew pass took
  ``wire21672`` to SLVT for ``net21656`` (352.1 to 346.8 ps).
- Final stage (``reports/9_final.summary.txt``): transmit outputs +10.1 ps; its core setup reads -13.9 ps on
  50 h2c inputs, with the port budget counted from ``gen_lane[0].u_counters.count_symbols[3]_reg`` (658.0 ps,
  63 ps after the 594.5 ps mean). Sign-off, one corner a session, reads setup +29.1 ps (below). Not looked into.

.. image:: ../doc/images/rsfec_top_route_r044.png
   :width: 640
   :alt: Placed-cell density of run r044's routed top

Sign-off (not recorded)
-----------------------

``signoff run signoff/rsfec_top.toml --only slack,electrical,clocks --out <scratch> -j 6`` on ``f28f1ac``:
electrical FAIL, slack OPEN on its 'tool:' rows alone, clocks PASS::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire21671/A 0.3468 ns (at most 0.32)   (and TT, FF, shift alike)
    OPEN  slack        33 of 36 items passed (hold/func/SS -285.3 ps, TT -196.0 ps, FF -148.5 ps: the receive bits)
    PASS  clocks       13 of 13 items passed

Setup at SS is +29.1 ps. ``net21656`` runs 194 um from ``wire21672`` at (150, 226) um to ``wire21671`` at
(149, 32) um, a repeater net of the h2c pipe (``stage[34]`` to ``out_data[34]``) that no stage split. The full
sign-off run was not started.

Slew stage trial: with ``SLEW_rsfec_top = 1`` (``337a32e``) the slew stage buffered ``net21656`` and ``_10047_``
and then crashed in ``detailed_placement`` (signal 11 in ``dpl::PlacementDRC::checkPadding`` under
``placeGroups2``). The stage pads the new cells' sites, and the top's fences take the group placer; the lane
has no fences. ``7609878`` takes the top back to its earlier stage order.

Flat timing
-----------

``scripts/checks/flat_timing.py`` on that slack, electrical and clocks run and run r042's lane sign-off, FAIL::

    flat_timing FAIL worst setup 11.7 ps (core_clk func SS), worst hold -47.5 ps (tx1_clk func FF), 17 lane pin
    classes off their view by more than 5 ps in some mode and corner, 13367 misses
      func  SS     core_clk   44014   589.7   484.4   622.6  138.3     595   100  registers
      func  FF     core_clk   44014   353.3   309.0   398.9   89.9       -   100  registers
      shift SS: hold scan_clk +15.6 ps
      shift FF: hold scan_clk -11.7 ps, 209 endpoints

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0
     - Run r043
     - Run r044
   * - func setup at SS
     - -27.6 ps on 1
     - +14.2 ps
     - +11.7 ps
   * - transmit data hold at FF (listed)
     - not counted from 350 ps then
     - -73.2 ps
     - -47.5 ps
   * - shift hold at SS
     - -52.9 ps
     - -31.8 ps on 57
     - +15.6 ps
   * - shift hold at FF
     - -24.5 ps on 455
     - -24.6 ps on 356
     - -11.7 ps on 209
   * - core clock spread at SS
     - 160.3 ps
     - 145.6 ps
     - 138.3 ps
   * - core clock spread at FF
     - 96.7 ps
     - 97.5 ps
     - 89.9 ps

The transmit outputs no longer head the shift list. The worst shift path at FF now runs from lane 0's
``ev_data[115]`` register to the top's ``gen_lane[0].u_correct.read_error[115]_reg`` (-11.7 ps), a lane output
into a top register in shift, which no flow stage times either, since the lane's view has no clock on its pins
in shift. Whether run r043 missed on the same paths was not measured: its flat run lists the transmit outputs
first, and 356 endpoints missed there against 200 transmit outputs in a per-port run of the same layout.

Open
----

- The slew pin on ``net21656`` (346.8 ps against 320): no stage of the top splits a routed repeater net, and
  the slew stage crashes on the top's fences.
- Shift hold at FF through the hierarchy on lane 0's ``ev_`` and ``cd_`` outputs into the top's registers.
- The final stage's core setup figure, which counts the h2c budget from a register 63 ps after the mean.
