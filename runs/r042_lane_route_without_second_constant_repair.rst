r042 Lane from the global route without the second constant-net repair; slew stage buffers
==========================================================================================

This run lays the lane out again on the RTL of ``dc9154e``, from the global route on, in the working copy's
build folder (``make lane-views``, 4 threads, 11 for the detailed route). Synthesis to the clock tree are
run r041's databases: their inputs did not change. The run is to reach a lane that carries the flow mends
for the five misses of ``make signoff`` on ``2f8aa56`` (run r041) and sign it off; the top waits for it.

Changes
-------

``d6ac714``: the global-route stage no longer runs ``repair_constant_nets`` after its own repair. In run
r041 that second repair added 4 buffers and 1 resizing on the core clock multiplexer's inputs and the
``test_mode`` inverter, and the detailed route then ran 4 h 24 min to its 19th iteration without ending.
The stages up to the route are again those of ``2f8aa56``; placement keeps its one repair with the case
lifted. The multiplexer's A2 net is driven by the ``test_mode`` inverter at the south pins, about 165 um
from the AO21 in the middle of the lane. The timer reads its slew with the case set (428.1 ps on this
run's global route, with estimated parasitics), so the slew stage after the route sees it.

``54a5077``: the slew stage also buffers a net that read above the limit itself before its swaps. A
stronger driver lowers only the driver's share of the slew, and the stage routes the signal nets again, so
the wire's share can come back. On this run's global-routed database with placement estimates (scratch
harness, routing left out) the A2 net read 425.1 ps, 380.0 ps with an SLVT inverter and 255.7 ps with
INVx2 on the old wires, and took a buffer only with this change.

Global route
------------

Stage times: 384 s and the shift-hold session 165 s. The global route's repair inserted 37 buffers in 24
nets for slew, and resized 177 cells for setup (168 of them to a faster flavour). No overflow (25.2% of the
resources used). ``reports/7_grt.corners.txt`` and ``reports/7_grt.clocks.txt``::

    corner   check  clock          WNS (ps)     TNS (ps)  failing
    SS       setup  core_clk           27.3          0.0        0
    SS       hold   rx_clk             21.6          0.0        0
    FF       hold   core_clk           15.9          0.0        0
    FF       hold   rx_clk             16.1          0.0        0
    FF       hold   tx_clk             16.0          0.0        0

    clock         sinks  mean (ps)   min (ps)   max (ps)  skew (ps)   target skew limit
    core_clk       9689      453.0      433.9      465.6       31.7      400        100
    rx_clk         1061      370.4      364.8      378.0       13.3      348         80
    tx_clk          171      376.5      371.6      380.5        8.9      366         80

Shift hold after the global route: +16.0 ps (scan inputs of the syndrome's and the Forney unit's registers).

Detailed route
--------------

0 violations after 22 optimization iterations, 10,335 s on 11 threads (run r040: 4,047 s; run r038:
10,740 s). Violations after each iteration: 47,417, 13,894, 12,458, 3,877, 2,213, 1,836, 1,521, 1,264,
1,127, 946, 423, 294, 203, 168, 167, 88, 23, 23, 15, 15, 15 and 0. From about the tenth iteration the load
was one or two cores, as in run r041. 681,253 um of wire and 1,117,591 vias. The placed-cell density
(``scripts/layout_picture.py``) is that of run r041 to the eye, with bins above 95% along the north edge
and in the south-west corner.

.. image:: ../doc/images/rsfec_lane_route_r042.png
   :width: 320
   :alt: Placed-cell density of run r042's routed lane

Slew stage
----------

Read on the routed database's extracted wires at SS (``logs/8_slew.log``), 2 nets above 304 ps::

    SLEW net6439 325.2 ps before, 298.1 ps after          (place6439, BUFx5 R to SLVT, 14 loads)
    SLEW _68086_ 387.8 ps before, 376.8 ps after          (transmit clock multiplexer's scan AND2x4 to SLVT)
    SLEW _68086_ 376.8 ps before, 357.4 ps after on the old wires   (AND2x6)
    SLEW net6439 298.1 ps: a buffer at (43.2, 101.9) um takes its 14 loads
    SLEW _68086_ 357.4 ps: a buffer at (56.4, 103.0) um takes its 1 loads

``_68086_`` runs about 200 um from the scan-clock AND at the south pins to the transmit clock
multiplexer's AO21 at the north edge, and is a clock net in shift. The core clock multiplexer's A2 net did
not read above 304 ps on this route. The stage then routes every signal net again from a new global
route (956 clock nets keep their wires).

The re-route ended with 0 violations after 23 iterations; the whole stage took 8,016 s. On the re-routed
wires the core clock multiplexer's A2 net read 346.0 ps at SS again (flavour stage below), so the slew that
this stage reads before its re-route did not foretell that net's slew after it.

Flavour stage
-------------

Six sessions, 675 s in all (``logs/8_vt*.log``). The setup session found 9 endpoints below 10 ps of setup
at SS, among them ``corrected_flags[10]_reg/D`` at -0.7 ps (the 2f8aa56 miss), and swapped 11 cells faster
(9 hold buffers from R to LVT and 2 input buffers from LVT to SLVT), after which all 9 stood at 10 ps or
more. Hold through them at FF stayed 35.0 ps or more in func and 21.8 ps or more in shift. Its slew pass
read 1 net above 304 ps::

    VT u_core_clock_mux.test_mode_INVx1_ASAP7_75t_L_A INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL for slew on _24149_
    VT _24149_ 346.0 ps of slew before, 312.8 ps after

The shift hold session left ``u_frontend.u_deskew_gearbox.check_bad[2]_reg/SI`` at +8.5 ps at FF (below
the stage's 9 ps margin, no cell left to swap on its path). The slew session tried 148 cells slower and
listed 1.

A scratch trial beside it (a copy of the stage, not in the flow, on the same database and swaps) took the
wires off only the 8 nets of the 2 buffers and the resized driver, made a new global route and ran the
detailed router with every other net keeping its wires, on 4 threads. It ended clean: 0 violations after 12
iterations, 4,729 s from the router's start (pin access 19 min), with 245, 59, 54, 52, 52, 5, 5, 2, 1, 1, 1
and 0 after each. Nothing stopped with DRT-1231, which had stopped an earlier trial of this kind on the
lane. The flow keeps the full re-route; the trial's database is not used.

Final stage
-----------

327 s. Setup at SS +12.1 ps (``cd_data[32]`` into ``corrected_data[32]_reg``; ``cd_flags[10]`` into
``corrected_flags[10]_reg`` +18.0 ps). Clock means from the lane pin at SS (``reports/9_final.clocks.txt``):
core 423.6 ps (404.9 to 439.6), receive 359.8 ps, transmit 354.6 ps. 506,123 instances with 405,200 fill
cells, 55% utilization.

Sign-off
--------

A first ``signoff run signoff/rsfec_lane.toml --record -j 14`` on this lane was started before the GDS was
written (``make lane-views`` writes the views, not the GDS) and stopped after 16 minutes. By then drc and
lvs had failed for want of the GDS, and electrical and slack had failed only on the three lane rows of
``signoff/pending``: nothing failed under ``slew/func/SS``, ``slew/shift/SS`` or ``setup/func/SS``, and
sign-off asks for such rows to be removed. They are removed. coverage, grid, parasitics and corners had
passed. The recorded run with the GDS, on ``8ff3ac4``
(``signoff run signoff/rsfec_lane.toml --record -j 14``, 1.6d, 1,755 s)::

    SIGNOFF PASS rsfec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.010679 hold_slack_ns=0.008512 (func FF) hold_slack_shift_SS_ns=0.03096
             synth_cells=80168 cell_area_um2=13820 router_violations=0 drc_violations=0 ir_drop_pct=0.41
             clock_arrival_core_clk_func_SS_ns=0.4236 power_mw=39.32 bench_latency_ns=146.72

The top was not started in this run. Its two slew rows stay in ``signoff/pending`` with their figures from
``2f8aa56``.
