r036 Lane outline on its die goal, and a trim stage after the top's ECO
======================================================================

Both levels were laid out again on the RTL of ``acf977f``: the lane from its floorplan (synthesis of run
r035 kept) with the flow of ``05739cd``, and the top from its floorplan with the flow of ``62f9238``, in
build folders of the working copy (lane 4 threads, detailed route 8; top 8). Sign-off ran on the final
layouts of both levels. The lane signs off.

Causes and changes
------------------

**Lane die.** The floorplan rounded the lane's width up to the next 1.728 um step, and at the cell area of
``acf977f`` the width at 52% came to 116.571 um, which became 117.504 um (26,396 um2 against the goal of
26,300 um2). The width now goes to the nearest step (``05739cd``): 115.776 x 224.640 um (26,008 um2), run
r033's outline, with the estimated placed area at 52.4% of the core. Placed, the lane stands at 54.9%
(target 52% +/- 4, own floorplan check). The top's column pitch follows, and the top die is 601.344 x
241.920 um (145,477 um2 against 147,000).

**Top h2c inputs.** Run r035's h2c inputs missed func setup at SS by up to 42.9 ps, while sign-off read 45
to 118 ps of shift hold at FF and 62 to 136 ps of func hold on the same inputs. The flow's own timing of the
routed top agreed with sign-off within 8 ps on them (probe on run r035's final database: setup -35.7 ps,
func hold 90.8 ps and shift hold 74.5 ps at FF on ``h2c_in[513]``, against -42.9, 95.6 and 78.4). The
padding came from estimated wires in each repair round (two HB4xp67 before routing, four BUFx2 in the
ECO's func round and two in its shift round on ``h2c_in[513]``). A trim stage now follows the ECO
(``flow/common/eco_trim.tcl``, ``62f9238``). On parasitics extracted from the ECO's route it takes hold
buffers off every path below 30 ps of setup, slowest first, while func hold at both corners and shift hold
keep 25 ps, gives a register still short of setup a later clock (up to three BUFx4 at its clock pin)
where its launched paths and its inputs have the room, splits nets whose far loads carry slew over the
limit, repairs the rest, and routes the block again.

**Top slew.** Run r035's 74 slew pins were long nets in the h2c columns: a 198 um net from a stage register
to its output register with one buffer at each end (497.7 ps at the far buffer) and scan-enable nets strung
along 105 um of a column (458 ps). The shift round's repair on its global route had passed them, because its
estimates read such nets at about half their extracted slew. The trim splits them on the extracted wires.

Trials on run r035's ECO database
---------------------------------

The trim was tried on the top of run r035 (its lane), with sign-off's slack and electrical checks on the
result:

.. list-table::
   :header-rows: 1

   * - Trim
     - func setup, SS
     - shift hold, FF
     - slew, SS
   * - none (run r035)
     - -42.9 ps on 73
     - passes
     - 74 pins
   * - 149 buffers off, repair on the extracted wires and again on the new global route
     - -39.2 ps on 10 (snapshot path, SPACING, 6 h2c)
     - -25.5 ps on 2
     - 50 pins
   * - as run r036: far loads split, no repair on the global route, hold buffers given their masters back
     - -23.1 ps on 3 (lane 3's SPACING)
     - passes
     - 7 pins, 0 at TT and FF

In the first trial repair resized an HB4xp67 into a BUFx2 beside a removed one, which took ``h2c_in[53]``
to -25.5 ps of shift hold, and the trial left a scan-enable net of 49 loads over 105 um (458 ps), built by
one of its two repairs. Three faults of the first scripts were found on the way and mended before run
r036: ``remove_buffers`` takes one name, and a list that it does not match stripped all 18,820 buffers of
the block (the run was stopped; the script now checks the instance count), the incremental global router
stopped with GRT-0703 after the first removal (the block is routed again instead), and a search right
after the removals crashed the timer (ORD-2018), so the skew step works from predicted slacks.

Lane
----

Lane on ``acf977f``: 80,145 cells after synthesis, 10,921 flops, die 115.776 x 224.640 um. Global route:
core setup +27.7 ps. Detailed route: 0 violations. Final stage core setup +7.3 ps,
clock means core 392.5, rx 361.7, tx 364.0 ps.

.. image:: ../doc/images/rsfec_lane_route_r036.png
   :width: 260
   :alt: Routed lane, placed-cell density

Sign-off (``signoff run signoff/rsfec_lane.toml --record``, 1.6d), SIGNOFF PASS, 27 checks pass::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    figures: setup_slack_ns=0.007281 hold_slack_ns=0.00692 power_mw=39.286 die_area_um2=26008
    SIGNOFF PASS rsfec_lane: 27 passed

Setup +7.3 ps at SS, hold +6.9 ps at FF (func and shift), IR 0.378%, power 39.3 mW, coverage 100% and
99.7%, mutants 90% and 80%, gate-level simulation 22 of 22, DRC and LVS clean. The first sign-off run
failed only on the die's pending row of run r035, which was removed before the recorded run.

Top
---

Top on ``acf977f`` with the lane of this run. Global route: core setup +26.1 ps. ECO func round: 3,952
cells new or resized, func hold repaired to 30 ps; shift round: 203 cells, slew 91 pins on its global
route, 61 after repair, 69 after detailed routing::

    ECO after (shift, routed again): SS setup -352.6 hold 60.2 ps; FF setup -6.9 hold 24.1 ps; slew and
    capacitance violators 69; scan_clk mean 783.7 ps

Trim: 302 hold buffers off 300 endpoints (2 short of the target), the snapshot register and one h2c stage
register given later clocks, 16 buffers for far loads on 15 nets, detailed route 0 violations::

    TRIM before: SS setup -141.0 hold -289.1 ps; FF setup 186.0 hold -149.5 ps; slew and capacitance
    violators 69

Final stage: core setup -26.2 ps on 3 endpoints, lane 3's SPACING registers; the h2c inputs at +10.0 ps
and above.

.. image:: ../doc/images/rsfec_top_route_r036.png
   :width: 640
   :alt: Routed top, placed-cell density

Sign-off (``signoff run signoff/rsfec_top.toml --record``, 1.6d), SIGNOFF OPEN, 26 checks pass, every
miss under a row of ``signoff/pending`` (the rows were set from a run of the slack and electrical checks
alone on the same layout)::

    OPEN  slack        setup/func/SS: -0.026176 ns, u_ring_node.cfg_spacing[4]_reg/QN to
                       gen_lane[3].cfg_spacing_q[4]_reg/D; 3 of 12882 endpoints miss
                       hold/shift/FF: -0.025419 ns, h2c_in[3] to u_h2c_pipe.stage[3]_reg/D; 59 of 10077
                       hold/func/SS, TT, FF: the receive bits ('tool:' row), and at FF 10 more
    OPEN  electrical   slew/func/SS: 2 pins over; worst u_h2c_pipe.out_data[81]_reg/SI 0.3357 ns
    OPEN  constrained  the two 'tool:' rows of shift
    PASS  drc, lvs, routing, ir (1.195%), power (288.9 mW), clocks, crossings, bench 24 of 24, gatesim,
          coverage, mutants (93.3% and 85%), levels, goals (145,477 um2)

Against the four rows on which run r033 was worse than release 1.0, and run r035's two that stayed worse:

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0 (runs r028 and r029)
     - Run r035
     - Run r036
   * - transmit data output setup
     - passes
     - passes
     - passes
   * - func hold at FF beside the receive bits
     - passes
     - passes
     - -8.2 ps on 10 (h2c_in[1] to [3], 7 of lane 0's ev_ and cw_ inputs)
   * - shift hold at FF
     - passes
     - passes
     - -25.4 ps on 59 h2c inputs
   * - slew at SS
     - 2 pins, 348.6 ps
     - 74 pins, 497.7 ps
     - 2 pins, 335.7 ps
   * - func setup at SS
     - -27.6 ps on 1
     - -42.9 ps on 73
     - -26.2 ps on 3

Own checks on the final databases and sign-off runs, each script run by hand: scan flush of both levels,
floorplan check of both levels (lane 54.9% placed), four-state reset check, SLVT share (0.17%), IR sum
(1.541% on VDD), Gray-bus check (worst spread 27.7 ps, worst delay 467.2 ps) and the lane view (within 0.6
ps) pass. Flat timing fails::

    flat_timing FAIL worst setup -26.2 ps (core_clk func SS), worst hold -97.7 ps (tx0_clk func FF), 18 lane
    pin classes off their view by more than 5 ps in some mode and corner, 13371 misses

Beside the setup paths of sign-off it reads func hold at FF -28.6 ps on 91 core endpoints and -97.7 ps on
128 endpoints of each transmit clock, which the view-based sign-off does not show and which were not
analysed, shift hold -69.5 ps at SS and -42.5 ps at FF, and a core clock spread of 147.0 ps at SS.

**Shift hold at FF after the trim.** The trim predicted 30.8 ps of shift hold on ``h2c_in[3]`` with its two
HB4xp67 off, and sign-off read -25.4 ps. In the trim's session (parasitics of the ECO's route) the port
budget's reference, the scan clock's mean arrival at FF, stood at 477.6 ps and the column's capture at
531.5 ps. After the trim's re-route, sign-off read the reference at 450.8 ps and the capture at 537.1 ps,
so the clock trees moved 33 ps against this input when every net, clock nets included, was routed again.
The input's hold time also rose from -4.4 to +6.0 ps with the sharper data edge, which the trim does not
count. A second trial with the trim's shift session in sign-off's SDC form (scan_en held at 1) wrote the
same shift hold figures, so the SDC form is not the cause; it was stopped and not kept.

**Trial: clock wires kept.** The trim was run again on this run's ECO database with the same parasitics and
shift hold file, so with the same 302 removals, two skews and 16 splits, but with the 515 clock nets whose
pins did not change keeping their wires through the re-route. Detailed routing ended with 0 violations. The
flow's final stage read core setup +2.1 ps, and sign-off's slack and electrical checks (``--only``, not
recorded) read:

.. list-table::
   :header-rows: 1

   * - Row
     - Run r036 (clock nets routed again)
     - Trial (clock wires kept)
   * - func setup, SS
     - -26.2 ps on 3
     - passes
   * - func hold at FF beside the receive bits
     - -8.2 ps on 10
     - passes
   * - shift hold, FF
     - -25.4 ps on 59
     - -14.4 ps on 29 (``h2c_in[393]``)
   * - shift hold, TT
     - -6.4 ps on 3
     - -0.9 ps on 1
   * - slew, SS
     - 2 pins, 335.7 ps
     - 9 pins, 337.1 ps

The flow keeps the clock wires from ``deee88d`` on. No layout with it was signed off in full, and the
remaining shift hold misses were not analysed.


Not run
-------

- ``make handoff`` and the gate-level latency run (``scripts/gate_latency.sh``).
- The trim of this run wrote its route and summary reports under the name 1 (the skew chain's loop variable
  overwrote the stage name, mended in the next commit); they were renamed by hand in the build folder.
- A full sign-off of a top whose trim keeps the clock nets' wires.
