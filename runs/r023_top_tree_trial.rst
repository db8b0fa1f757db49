r023 Top clock tree trial to global route on an interim lane view
==================================================================

The top was built from synthesis to global route in a trial folder on the flow of ``c470d02``, against
lane views written from the lane's placed database of the same commit (``make lane-views`` with
``LANE_ABSTRACT_DB`` set to the lane's ``5_place.odb``, so the views carry a trial lane tree, not the routed
lane). Only figures inside the top are taken from it; interface figures wait for the routed lane. The
lane's own rebuild from synthesis (flow unchanged since run r018) ran beside it and had reached detailed
route when this record was written; its results are not recorded here.

.. image:: ../doc/images/rsfec_top_grt_r023.png
   :width: 600

What changed against run r022
-----------------------------

- A ``BUFx24`` root buffer after the core clock multiplexer (``trunk_root``): the multiplexer's AO21x1
  output gave 720 ps of slew and 320 ps of delay once the tree builder no longer repaired that net (first
  trial of the h2c spines: core mean 874 ps).
- Each h2c register group (136 registers) gets its tree by hand: repeaters up the group's own line in the
  column, a spine driver at the group's middle and eight ``BUFx8`` leaves at the centres of runs of 17
  registers. The tree buffers are held (``FIRM``) after their first legalization, since the shift session's
  legalization had moved leaves about 100 um down the column in the second trial (skew 119.8 ps).
- Delay-line macros join a tree under a correction register, never an h2c one (an h2c foot carrying lane 0's
  bank-2 macro put stage 0 of ``h2c0_in`` about 80 ps late).
- Shift repair holds the h2c ports to the functional room inside the level.
- ``test_mode`` is repaired once at placement with its case analysis lifted.

Figures (global route, ``7_grt.*`` reports of the trial)
-------------------------------------------------------

::

    clock         sinks  mean (ps)   min (ps)   max (ps)  skew (ps)   target skew limit
    core_clk       5228      605.5      581.3      624.1       42.8      595        100
    ring_clk         73      590.5      560.5      628.6       68.1      595        300

    SS setup core_clk  +20.2 ps; worst setup +5.3 ps u_lane3/scan_out[12] -> scan_out[76]
    SS hold  core_clk  +20.8 ps; FF hold core_clk +9.2 ps, ring_clk +11.6 ps
    shift hold (SS and FF, global-route parasitics): worst -37.63 ps, TNS -568.64 ps,
      u_ring_node.cfg_spacing[6]_reg/D and four more cfg_spacing bits
    global route: 8.22% usage, overflow 0 / 0 / 0, wirelength 423,244 um

Against run r022's trials on the same stage: core skew 42.8 ps (119.8 ps), shift hold -37.6 ps on 5 listed
endpoints (-65.7 ps, TNS -10,044 ps on the h2c stage inputs), func setup +5.3 ps (+10.9 ps, with the
multiplexer's slow net).

Stage times at 8 threads: synthesis 20 s, floorplan 16 s, grid 174 s, global placement 52 s, placement
111 s, tree 544 + 145 s, global route 278 + 118 s; peak memory 2.4 GB.

Open
----

- The shift hold on the ring node's ``cfg_spacing`` registers (-37.6 ps) is not yet read to its cause.
- Not routed: detailed route, the post-route ECO, the final stage and sign-off wait for the routed lane and
  its views, which a replaced machine's empty build folder made necessary to rebuild.
