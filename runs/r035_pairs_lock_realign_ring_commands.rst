r035 Receive-reset pairs, lock realignment and ring commands in a core reset
============================================================================

Both levels were laid out again from synthesis on the RTL of ``acf977f`` with the flow of ``930ccc8``, in
build folders of the working copy (lane 4 threads, detailed route 8; top 8). Two earlier lanes of this
session were not kept (below). Sign-off ran on the final layouts of both levels.

Causes and changes
------------------

**Two receive resets a few edges apart.** A request in the transmit restart's one-bit delay line kept its
own time even when a later receive restart's request, timed from that restart's first framed word, was
raised before it, and the older request then restarted the buffer on the words after the second release
(``b2c176c``). When the newest request is raised, the delay line is now cleared. ``test=receive`` gained 24
pairs (each port-low pulse 3 to 8 edges, 2 to 13 edges apart, six on each lane). On the RTL of ``a49d31a``
it failed at the reported pair::

    BENCH FAIL lane 0 at 11022.032 ns: tx word cf8d...c1ec5 is rx word 8857, so rx words 8854 to 8856, the
    first 3 after the release of its rx reset of 4 edges at 10870.652 ns, were never sent

**Words from before the second reset of a pair.** With the restart timed D - 30 cycles after the first
framed word, the buffer accepted words about 8 cycles ahead of that word, so a word received just before the
second reset of a pair could be sent alone after the dropped words ahead of it (lane 0, pair of 8, 12 and 3
edges: rx word 9578 sent, 9569 to 9577 never). At D - 25 (``588bf5c``) the buffer accepts again 2 to 3
cycles ahead of the first new word, after the last word from before any reset.

**Lock gain off the transmit gearbox's group.** The same pair was followed by a marker latency of
142.346 ns against 144.755 ns before it. A trace showed that the pair's own refill was normal and that the
next one, after the relock, resumed on three words ahead of a two-cycle hole: the lock start had set the
framing gearbox to phase 0 with its framed-word count off a multiple of four, so the transmit gearbox
stayed one word off its group for the whole lock. The refill's true level was 3 where every other refill
gives 4 to 6. The deskew gearbox now counts the framed words past a group boundary at each lock start, and
the transmit path drops that many chunks in the lock gain's refill pause (``acf977f``). The highest marker
latency rose from 145.51 to 146.72 ns (``test=workload``), since the lower figure came from such a lock at
start-up.

**Bench bookkeeping.** The recentring check recorded 8 restarts a lane, so the eighth one's window took in
every later restart, and the first reset of a pair, which leaves no marker before the second, failed for
want of one. Each restart is now judged against the last epoch before it that has markers, up to 48
restarts a lane, and a further one fails the run (``c59232b``).

**Snapshot command during a core reset.** The core followed every request edge whether or not it could act
on it, so a command accepted while ``core_rst_n`` was low was acknowledged without a snapshot, and the lane
registers read the previous snapshot again. A request edge is now held unacknowledged while the ring runs
and the core is in reset (a second, reset-free synchronizer of the ring-running level tells a ring reset),
and the counters' snapshot stage has no reset (``018d074``). ``test=resets`` and ``ring_node_tb`` gained
commands during a core reset; on the RTL of ``a49d31a``::

    BENCH FAIL STATUS reads 00000000 at 4298.300 ns, during the core reset in which a snapshot command was
    accepted

**Top ECO.** See "Trials" below.

Layouts not kept
----------------

- Lane on ``b2c176c`` (restart pairs mended, D - 30): routed clean (0 violations after 11 iterations of
  detailed routing), final stage core setup -2.4 ps on 4 endpoints (flow report). Replaced when the bench
  found the two causes above.
- Lane on ``588bf5c`` (D - 25): stopped in detailed routing when the lock realignment came in.

Trials of the top's ECO
-----------------------

A top was laid out on the lane of ``b2c176c`` with the flow of this run, and sign-off's slack and
electrical checks were run on it and on two variants of the post-route ECO (the lanes' views of that lane):

.. list-table::
   :header-rows: 1

   * - ECO
     - func setup, SS
     - other rows of the four that release 1.0 passed or listed better
   * - func hold 30 ps, shift 30 ps (this run's flow)
     - -85.5 ps on 96 h2c inputs
     - transmit output setup, shift hold at FF, slew and func hold at FF (beside the receive bits' 'tool:'
       rows) pass
   * - shift margin 20 ps
     - -94.7 ps on 77 h2c inputs
     - 10 slew pins over (h2c stage registers' scan enables, 328.3 ps)
   * - h2c inputs repaired to 10 ps in the func round
     - -116.5 ps on 58 h2c inputs
     - slew passes

On each failing input the path holds two HB4xp67 from the stages before routing and two or three BUFx2 that
the shift round adds, about 330 ps in all against about 100 ps of logic and wire::

    h2c_in[392] (in)                        1.0679
    hold20368/Y (BUFx2_ASAP7_75t_R)   0.0363 1.1042
    hold10403/Y (HB4xp67_ASAP7_75t_R) 0.1252 1.2294
    hold20369/Y (BUFx2_ASAP7_75t_R)   0.0507 1.2801
    hold7375/Y (HB4xp67_ASAP7_75t_R)  0.1219 1.4020
    hold20370/Y (BUFx2_ASAP7_75t_R)   0.0470 1.4490

The capture column (h2c2_in, 579.9 ps after the ECO's balancing) stands about 80 ps before the register
that sign-off takes for the port budget (at_mean_arrival, 638 ps at SS), while in shift the same registers
need about 40 ps of hold padding at FF against the scan clock's mean. Neither margin alone moves the
result, so the row stays open (see ``signoff/pending``). The variant of the third row was not kept.

Lane
----

Lane on ``acf977f``: 80,145 cells after synthesis, 10,921 flops, die 117.504 x 224.640 um. Global route:
core setup +26.8 ps, 0 overflow. Detailed route: 0 violations after 32 iterations (one short on M3 stood
from the 15th to the 31st). Final stage core setup +16.4 ps, clock means core 407.6, rx 357.4, tx 359.5 ps.

.. image:: ../doc/images/rsfec_lane_route_r035.png
   :width: 260
   :alt: Routed lane, placed-cell density

Sign-off (``signoff run signoff/rsfec_lane.toml --record``, 1.6d), SIGNOFF OPEN, 26 checks pass::

    PASS  slack        31 of 31 items passed
    PASS  electrical   15 of 15 items passed
    figures: setup_slack_ns=0.002722 hold_slack_ns=0.001479 power_mw=39.127 ir_drop_pct=0.589
    OPEN  goals        die_area_um2: 26396 (at most 26300)

The first sign-off run failed only on the three rows that ``signoff/pending`` still held for run r033's
lane (shift hold and two slew rows, now passing) and on the die area; the rows were removed and the die area
listed, and the recorded run above followed. Setup +2.7 ps at SS (``cd_data[58]``), hold +1.5 ps at FF,
shift hold +1.5 ps at FF, slew passes, IR 0.589%, power 39.1 mW, coverage 100% and 99.7%, mutants 93.3%
and 80%, gate-level simulation 22 of 22, DRC and LVS clean. The die grew one grid step over run r033's
26,008 um2, because the floorplan sizes it from the placed cell area at 52%, and the lane of run r035 has
the restart delay line and the lock realignment.

Top
---

Top on ``acf977f`` with the lane of this run. Global route: core setup +29.5 ps, transmit +70 ps. The
post-route ECO's func round repaired func hold to 30 ps (5,213 cells new or resized), its shift round shift
hold to 40 ps (240 cells) and slew on its global route from 87 pins to 49::

    ECO after (func, estimated where changed): SS setup 27.5 hold 58.0 ps; FF setup 263.6 hold 30.0 ps
    ECO slew on the global route: 49 pins over the limit, 87 before repair
    ECO after (shift, routed again): SS setup -345.5 hold 53.6 ps; FF setup -5.8 hold 9.0 ps; slew and
    capacitance violators 74

Final stage: core setup -35.7 ps on 56 endpoints, 36 of them h2c inputs, the snapshot path at -25.4 ps.

.. image:: ../doc/images/rsfec_top_route_r035.png
   :width: 640
   :alt: Routed top, placed-cell density

Sign-off (``signoff run signoff/rsfec_top.toml --record``, 1.6d), SIGNOFF FAIL, 24 checks pass::

    FAIL  slack   setup/func/SS: -0.042947 ns, h2c_in[513] to u_h2c_pipe.stage[513]_reg/D; 73 of 12882
                  endpoints miss
                  hold/func/SS, TT, FF: the 512 receive bits alone ('tool:' row, -283.1, -193.4, -146.3 ps)
                  pending/output_setup/func/SS, pending/hold/shift/FF: nothing fails under the row
    OPEN  electrical  slew/func/SS: 74 pins over; worst wire21997/A 0.4977 ns
    FAIL  goals   die_area_um2: 1.4715e+05 (at most 1.47e+05)
    PASS  drc, lvs, routing, ir (1.81%), power (288.8 mW), clocks, crossings, bench 24 of 24, gatesim,
          coverage, mutants (93.3% and 85%)

Against the four rows on which run r033 was worse than release 1.0: the transmit data output setup and shift
hold at FF pass (their rows were removed after the run), func hold at FF keeps only the receive bits'
'tool:' row (lane 0's ``cw_`` inputs pass), and slew stays worse (74 pins against the release's 2). Func
setup is worse than the release's -27.6 ps. The die grew with the lane's width.

Not run
-------

- A second lane and top layout with a lane die within its goal (a utilization a point higher) and an ECO
  that closes the h2c inputs and the scan-enable slew.
- ``make handoff`` and the gate-level latency run (``scripts/gate_latency.sh``).
