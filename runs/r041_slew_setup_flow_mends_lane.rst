r041 Slew and setup misses of ``make signoff`` on 2f8aa56: flow mends, lane from synthesis
=========================================================================================

``make signoff`` on commit ``2f8aa56``, run from a clean checkout, laid out the lane and the top on the RTL of
``dc9154e`` and failed on five items outside ``signoff/pending``:

- ``rsfec_lane:electrical:slew/func/SS`` and ``slew/shift/SS``: 1 pin over, ``u_core_clock_mux.clk_out_AO21x1_ASAP7_75t_L_Y/A2``
  347.7 ps (at most 320);
- ``rsfec_lane:slack:setup/func/SS``: -1.7 ps, ``cd_flags[10]`` to ``corrected_flags[10]_reg/D``, 1 of 21,865
  endpoints;
- ``rsfec_top:electrical:slew/func/SS`` and ``slew/shift/SS``: 2 pins over, ``u_h2c_pipe.out_data[84]_reg/SI``
  352.2 ps and ``hold17469/Y`` 346.3 ps.

Those figures are the only ones of that build here: its databases were not at hand in this session, which
began with an empty build folder. This run mends the flow and lays the lane out again from synthesis on it,
in the working copy's build folder (``make build/rsfec_lane/8_route.odb``, 4 threads, 11 for the detailed
route). Its detailed route had not ended when this record was written, so no stage after it ran, nothing
was signed off, and the top was not started.

Causes and changes
------------------

The causes below are read from the flow's scripts and the figures above, not from the failing databases.

**Lane slew.** ``test_mode`` is a case-analysis constant in both sign-off modes, and ``repair_design`` skips
constant nets. The flow repaired the nets behind it with the case lifted once, at placement; the lane takes
no ECO, so after the tree, the repairs after it and the global route no stage saw those nets again. In run
r038 the same pin was the end of the held ``test_mode`` net (332.3 ps). The slew stage after the route could
only give a driver a faster flavour or the next strength, and it re-routed every signal net after a
resizing, which also moves other nets. ``d2ea42e``: ``repair_constant_nets`` (``flow/common/checks.tcl``) lifts
the constant ports' cases around one ``repair_design``; placement uses it as before, and the global-route
stage now runs it after its own repair. The slew stage gives back a swap that does not lower the net's slew,
leaves registers' masters alone, and gives a net that stays near the limit, or that a port or a register
drives (at most 16 loads), a ``BUFx4`` halfway between its driver and its loads' centre.

**Lane setup.** The slew stage's re-route was the lane's last step that changed wires, and no step after it
read setup. The lane now takes the flavour stage (``VT_rsfec_lane=1``) after its slew stage; the Makefile's
order is ECO and trim, slew, flavour. The flavour stage's hold margin adds the level's block margin (lane 6
ps, top 0 ps).

**Top slew.** ``hold17469`` is a hold buffer of the ECO. The flavour stage gives the buffers and inverters of
shift-hold paths slower flavours without reading slew, and a slower hold buffer on a long net raises its
slew. That this swap is the cause was not seen on a database. The flavour stage now opens with a slew
session at SS, which lists the buffers, inverters and delay cells whose next slower flavour would take a pin
within 5% of 320 ps (tried one by one on the cells whose nets already read half of it), and the hold session
leaves them alone; the setup session gives back a slower swap whose nets would read near the limit, and
ends with a slew pass that gives back a hold swap, or takes a faster flavour, on the driver of each net
still near it (registers left alone). ``3e26ba6`` puts the slew reads of both stages in
``flow/common/slew.tcl``.

**Scratch trials.** Each new session was run on this run's placed lane database with placement estimates
in place of the parasitics (a harness outside the repository, limits lowered to reach the new code): the
slew session tried 186 cells and listed 33 at a 30% margin (1 of 168 at 5% on the global placement), the
setup session's slew pass swapped 33 drivers, and the slew stage's buffer step inserted and legalized 243
buffers at a 280 ps limit. The first trial of the buffer step stopped with EST-0104 (the flavour swaps
leave the estimator's parasitics invalid), so the buffers now go in after every slew read, with fresh
estimates; a second stopped on net names with brackets, which are now taken from the timer's objects.

Lane
----

80,166 cells after synthesis (run r040: 80,193). Stage times: synthesis 190 s, floorplan 24 s, grid 108 s,
global placement 296 s, placement 515 s, tree 1,050 s and its shift-hold session 258 s, global route 519 s
and its shift-hold session 170 s. The global route's own repair inserted 37 buffers in 24 nets for slew,
and ``repair_constant_nets`` after it found 3 slew violations (4 buffers, 1 resizing). Global route
(``reports/7_grt.corners.txt``)::

    corner   check  clock          WNS (ps)     TNS (ps)  failing
    SS       setup  core_clk           25.7          0.0        0
    SS       hold   rx_clk             21.6          0.0        0
    FF       hold   core_clk           16.0          0.0        0
    FF       hold   rx_clk             16.1          0.0        0
    FF       hold   tx_clk             16.0          0.0        0

Shift hold after the global route: +15.8 ps at the worst endpoint. No overflow in the global route (25.2% of
the resources used). Core clock mean at the registers from the lane pin: 441.9 ps after the tree (no padding
buffers), 452.7 ps at the global route, against the 400 ps target (run r040's final: 399.0 ps).

Detailed route (started 12:00): 50,311 violations after optimization iteration 0 (21 min), 15,500 after
iteration 1, 1,355 after iteration 9, 180 after iteration 16, 1,226 after iteration 17 and 537 after iteration
18 (about 38 minutes), with iteration 19 running at 16:24, 4 h 24 min in. From about iteration 10 on the load was one to two cores: one window took 8
to 9 minutes of each iteration. The placed-cell density of the global-routed database (``scripts/layout_picture.py``,
``doc/images/rsfec_lane_grt_r041.png``) is above 95% in bins along the north edge and in the south-west corner.

.. image:: ../doc/images/rsfec_lane_grt_r041.png
   :width: 320
   :alt: Placed-cell density of run r041's lane after the global route

Not done in this run: the lane's slew stage, flavour stage, final stage, views and sign-off, and the whole
top. The five items stay in ``signoff/pending`` with their figures from ``2f8aa56``.

CI rehearsal on ``7391835`` (clean clone, empty HOME, ``.ci/run``, beside this run's detailed route): 13
passed, 0 failed, tests 1,220 s; the lane flow through placement, which runs the changed placement script,
took 815 s.
