r021 Top rebuilt on the routed lane's views
===========================================

The top was built again from synthesis in a build folder of its own, on the lane views that the final
stage of run r018 wrote (one session a corner, mended by ``scripts/patch_view.py``), and on the RTL and top
flow of ``8e49fee`` with the edits of ``8c401db``. Four tries ran through placement before the route, three of
them through the tree and two to global route, each changing what the one before had shown.

.. image:: ../doc/images/rsfec_top_place_r021.png
   :width: 640
   :alt: Placed top of run r021 with the ring read fence under lane 2

The placed top (placed-cell density from the placed database, ``scripts/layout_picture.py``). The ring read
fence is the small box in the south channel under lane 2.

Snapshot reads
--------------

In run r019 one snapshot bit missed the 800 ps crossing bound by 36.5 ps at global route. Its path ran from
lane 3's counters in their correction channel down to the south channel, 560 um west, and up the west
strip to the ring node's ``ring_out_data`` register. Five repeaters of 75 to 118 ps each carried it, so wire
set it. The ring node's output data registers and the read multiplexer in front of them now stand in a
fence of their own in the south channel, halfway between the first and the last correction channel (a
20 um wide fence at x = 354 um, 330 cells). A cell that also feeds logic outside the read path stays in the
west strip. The first try pulled the ``spacing`` registers' inverter east with the multiplexer, which sent
the ``cfg_spacing`` crossing 700 um out and back (+22.5 ps at placement). Pruning those cells removed it.
At placement no snapshot read is among the 16 worst paths (all above +112 ps), and at global route none
is among them either (all above +20 ps).

Ring clock
----------

With half of the ring registers 340 um east of the ring clock multiplexer, two faults showed:

- The padding loop took the multiplexer's output to be the output with the most loads. After the tree that
  net has one load, as has the multiplexer's ``test_mode`` inverter, and the padding went onto the
  inverter. Forty buffers moved the ring mean by 1 ps (stuck at 464 ps). ``mux_output`` in
  ``flow/common/cts.tcl`` and ``clock_net_of_mux`` in the top's ``clock.tcl`` now take the mux's
  ``clk_out`` cell. The lane's three multiplexers took the same cell before, so the lane is unchanged.
- The tree builder cloned the multiplexer's gate for the far group and left it without a tree: 500 ps
  between the two groups (``ring_out_data`` at 325 ps, the rest at 828 ps). The ring clock now has two
  roots, one at the multiplexer for the west registers and one at the end of a three-stage trunk for the
  read fence, balanced against each other after the tree as the core columns are. The multiplexers' output
  cells are also kept from repair once the padding is set.

After the tree the ring mean was 579.6 ps with 66.2 ps of skew, and 588.2 ps with 69.8 ps at global route
(limit 300 ps).

Core clock drift
----------------

Run r019 read the core mean 27 ps higher at the end of the tree stage than at the end of the padding loop.
Reading the database again with the constraints read before and after the tree, and with and without
derates, gave the same mean, so the netlist had changed after the loop. The lane trunks, which start on the
``core_clk`` port net, and the delay-line clock buffers, which hang on the column roots, were both built
after the padding. They are now built first, each lane trunk is topped up once more after the others have
joined the port net, and the padding is set last. The mean then moved from 570.3 to 571.3 ps over the rest
of the stage.

The top-up showed that the four trunks load each other. Lanes 0 and 1 were timed before the later trunks
joined the port net and ended 20 ps over their target of 218.6 ps (238.4 and 237.5 ps), lanes 2 and 3 at
213.3 and 212.0 ps. A single buffer at the port for all four trunks would stop this. That change was not
made in this run.

Global route
------------

No overflow (7.9% of the routing resource). Flow figures with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r019 trial T2
     - this run
   * - setup, core_clk, SS
     - +19.1 ps
     - +20.1 ps
   * - hold, core_clk, FF
     - +9.3 ps
     - +9.6 ps
   * - shift hold, worst
     - not run
     - +18.2 ps
   * - core mean and skew
     - 652.8 ps, 49.4 ps
     - 585.5 ps, 53.0 ps
   * - ring mean and skew
     - 651.9 ps, 1.9 ps (all in the west strip)
     - 588.2 ps, 69.8 ps
   * - worst snapshot read
     - -36.5 ps
     - above +20 ps

Correction (run r022): these are the func session's figures. The global-route stage's shift session,
which runs after it and writes only its hold report, took func setup to -654.5 ps (TNS -246,717 ps) with
its hold buffers, read again in run r022 with global-route parasitics.

The four ``scan_out`` ports behind the lanes' chain 12 read -12.2 ps against their 800 ps bound. The lane's
view carries the lane's clock insertion (392 ps) inside its clock-to-output arc (748 ps at SS for
``scan_out[12]``, 5% derate on top), and ``-ignore_clock_latency`` can't take it off there, since it is an
arc of the view and not a clock path. Through the lane's netlist, with its tree as a clock, the same path
has about 390 ps to spare. Repair can't move it: the top's part is the port buffer alone.

Hold on the h2c inputs
----------------------

In the tree stage the functional hold repair at FF (worst -81 ps on h2c inputs, from the 0 ps minimum at
the mean arrival, 5% derates and the 16 ps margin) put three ``HB4xp67`` delay cells on some inputs,
135 ps each at SS, and left setup at -66.4 ps on ``h2c_in[482]``. Repair at global route brought setup
back to +20.1 ps. The delay cells' ratio between the corners makes every such repair cost about three
times its hold gain in setup.

Detailed route
--------------

The stages to global route took about 37 minutes at 8 threads (tree stage 794 + 201 s, global route 401
+ 298 s, peak 2.4 GB). Detailed route started at 8 threads beside the lane's ECO route and then the lane's
sign-off, and converged slowly: 21,918 violations after the first pass, 14,464, 14,476, 11,564 and 10,914
after the next four, 13 to 40 minutes a pass, most of them shorts and end-of-line spacing on M3 in the
columns. Run r012's top routed clean in 50 minutes and run r014's in 2 hours. The session ended with the
route still running, so there is no routed top, final stage, GDS or sign-off of this layout, and no flat
timing or top views. The top's post-route ECO would route the block once more, which the lane's run r020
showed to take as long as the first route.

Not done
--------

- The top's route, final stage, GDS, sign-off and hand-off views on the new lane.
- Flat timing and the own checks on the new layouts.
- A single port buffer feeding the four lane trunks (trunks loading each other, above).
- The ``scan_out`` bound through the lane's view (above). Flat timing would judge it on the lane's netlist.
