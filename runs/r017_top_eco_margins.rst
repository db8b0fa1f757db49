r017 Top ECO with margins, a trial on the routed top of run r014
================================================================

The misses of run r015 pointed at three settings of the top's post-route ECO, so a second checkout ran
the stage again on the same routed database (``8_route.odb`` of run r014) with all three changed:

- setup margin 45 ps in place of 20, because the shift session's full re-route had moved setup by 48 ps;
- ``repair_design -slew_margin 25 -cap_margin 10``, because the h2c pipe's nets passed on the routed wires
  and failed by up to 137 ps after the re-route;
- each leaf buffer by its leaf driver in place of next to the far registers, which it had made 60 to
  90 ps later than their column.

The column balance and the lane scan padding came out as in run r015. The functional session's estimate
was +42.9 ps setup with 2,215 new or resized cells (1,601 in run r015); the shift session routed clean
after 10 passes in 88 minutes. Sign-off ran slack, clocks, electrical and constrained only, from that
checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r015
     - r017
   * - setup WNS at SS
     - -27.8 ps (1 endpoint)
     - -17.6 ps (2 endpoints, the ring node's request into its synchronizer)
   * - output setup at SS
     - -22.3 ps
     - met
   * - shift hold at SS, FF
     - -3.0, -11.9 ps
     - met, -12.5 ps (2 endpoints)
   * - slew pins over 320 ps at SS
     - 105
     - 15
   * - port skew at SS
     - 62.3 ps, 6 registers
     - 48.2 ps, 5 registers (limit 47.1)
   * - clock slew at TT
     - met
     - 164.5 ps on 15 h2c out_data clock pins (limit 60)
   * - core mean, spread (flow report)
     - 602.9 ps, 95.8 ps
     - 599.8 ps, 79.0 ps

The margins did what they were meant to. The leaf buffer by its driver traded the late registers for
clock slew: it now drives the whole 100 um of wire to the far registers, and those registers' clock pins
see 164 ps at typical. Neither place for a single buffer meets both limits, because the leaf nets of the
h2c output columns are too long in the first place. Their tree has to be built with a smaller sink
diameter at the clock-tree stage, and the ECO's leaf split is then only a guard.

The trial was not adopted, so the flow and the whole sign-off run stay those of run r015. The margins go
into the next full build together with the tree change.
