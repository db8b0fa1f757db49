r013 First post-route ECO on the top
====================================

The routed top of run r012 went through a new flow stage, ``8_eco`` (``flow/common/eco_route.tcl``, with the
top's own edits in ``flow/rsfec_top/post_route.tcl``). Its first session times the functional mode at SS and
FF on parasitics extracted from the routed wires, takes clock padding off where the routed mean lies over
595 ps, gives far registers on a leaf their own leaf buffer, buffers the ``test_mode`` net with its constant
lifted, and runs repair_design and repair_timing. Its second session repairs hold in shift mode and routes
the block again.

Routing the changes only did not work. With the unchanged nets' wires kept, the detailed router's first pass
counted 210,000 violations at a fifth of the top, with or without guides on those nets, against 1,748 at the
same point of a fresh route. The incremental global router stopped with GRT-0703 when a padding buffer left
a clock net that the detailed router had routed off its guide, and the resizer's estimates from the stored
guides stopped with RSZ-0074. The stage therefore estimates changed nets from their placement, and its
second session takes every signal wire off and routes the block again from a new global route (about 40
minutes on eight threads, with no violation).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - r012
     - after the first session (estimated)
     - r013 routed again
   * - core mean (ps)
     - 618.2
     - 594.8
     - 597.1
   * - ring mean (ps)
     - 661.1
     - 584.1
     - 586.6
   * - setup WNS (ps)
     - -125.9
     - +0.2
     - -131.5
   * - slew and capacitance violators
     - 443
     - 76
     - 154 pins at SS in sign-off

The setup loss came from the second session. Its shift-mode hold repair put an ``HB4xp67`` delay cell (158 ps
at SS) on h2c inputs where the first session had just freed 130 ps of functional setup, to mend 7 ps of shift
hold. The shift session now repairs with plain buffers, and the first session keeps 20 ps of setup margin for
the re-route.

Sign-off ran in full from a snapshot of this layout. Besides the known rows it failed routing (15,548
minimum-area markers on M2, 2,781 corner-spacing markers on M2 to M7 and a few others) and LVS (seven wires missing from the GDS): the
stage wrote its database after extracting parasitics, which drops the router's patches. The stage now writes
the database first. The 154 remaining slew pins sit on one ``TIELOx1`` that drives 81 loads over 77 um in the
ring node, left by scan stitching; the stage now splits tie nets. IR drop was 5.67% (VDD) on the old grid.

The same first session on the routed lane of run r010 (not routed again, because a lane route takes two
hours) moved setup from -19.0 to +6.0 ps, FF hold from -1.5 to +16.0 ps and the slew and capacitance
violators from 15 to 0, by the resizer's estimate. The lane keeps its r010 layout, and its ECO waits for the
next lane build.
