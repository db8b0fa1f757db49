r024 Lane rebuilt from synthesis; shift-tree balance and chain tails tried and dropped
=====================================================================================

The machine's build folder started empty, so the lane was built again from synthesis in ``build/`` on
the flow of ``723f29a`` (run r018's flow, and ``test_mode`` repaired once at placement with its case
lifted), through detailed route and the final stage without the post-route ECO, then its views, one
session a corner. A second build of the same placement in a folder of its own (``e179bc0``) added two
changes for the lane's shift hold and for its scan outputs; it routed worse and was dropped (``502ac89``
restores the lane's settings of ``723f29a``). Figures here are the flow's own reports and the project's
probes on the final stage's parasitics; the sign-off run of the layout kept is run r025.

.. list-table::
   :header-rows: 1

   * - Stage (723f29a, 4 threads, router 8)
     - Time
     - Peak memory
   * - synthesis, floorplan, grid, global placement, placement
     - 92, 15, 56, 128, 273 s
     - 2.1 GB
   * - tree (functional, shift sessions)
     - 405 + 77 s
     - 2.4 GB
   * - global route (functional, shift sessions)
     - 190 + 79 s
     - 3.0 GB
   * - detailed route
     - 4,018 s
     - 15.2 GB
   * - final stage; views SS, TT, FF
     - 226 s; 145, 151, 129 s
     - 3.4 GB; 1.9 GB

This machine ran the stages two to four times faster than the last one (detailed route 4,018 s against
10,001 s in run r018). Detailed routing converged to no violation (45,880, 13,083, 11,910, 2,683 ... 18,
1, 1, 1, 0). The second build's route ran beside the top's trials and peaked at 15.5 GB; memory stayed
under 30 GB of the 47 GB.

The layout kept (723f29a)
-------------------------

Flow reports of the final stage (SS, extracted)::

    clock          WNS (ps)     TNS (ps)    failing
    core_clk            3.5          0.0          0
    rx_clk            521.8          0.0          0
    tx_clk             33.1          0.0          0
       3.5  cd_data[92]   corrected_data[92]_reg/D

    clock         sinks  mean (ps)   min (ps)   max (ps)  skew (ps)   target skew limit
    core_clk       9505      391.1      366.9      420.3       53.4      400        100
    rx_clk         1061      361.0      349.2      369.4       20.3      348         80
    tx_clk          171      362.5      357.3      367.8       10.5      366         80

Placement's repair with the ``test_mode`` case lifted found one slew violation and put two buffers on it.

Shift hold: the cause
---------------------

A probe (shift SDC, one corner, the final stage's SPEF) measured the mean ``scan_clk`` arrival of the
registers behind each clock multiplexer, through buffers, inverters and clock gates::

    corner  core mux   receive mux   transmit mux   worst shift hold
    SS        453.4       455.4          568.9      -15.7 ps  u_frontend.u_rx_fifo.entry_word[130]_reg/D
    FF        268.6       266.3          351.1       -7.6 ps  u_tx_fifo.tx_data[28]_reg/D

In shift every multiplexer passes ``scan_clk``, and it reaches the transmit multiplexer at the lane's north
end last, so the transmit registers are clocked 115 ps (SS) and 82 ps (FF) after the core registers. The
transmit buffer's entries (core tree) into ``tx_data`` (transmit tree) then need that much hold delay, on
the ``tx_data`` inputs that the functional read path shares; this is the miss of runs r016 to r020.

Attempt: balance the trees at their multiplexers (fourth attempt on shift hold)
------------------------------------------------------------------------------

``flow/common/shift_trees.tcl`` (``d8b9fcb``) pads the scan input of every multiplexer but the latest with
``BUFx4`` cells in the shift session after the tree, while its registers stay a lead ahead of the latest
tree at every corner. On the lane's placement estimate the core tree was padded by two buffers and the
receive tree by four::

    after the tree (estimate)  core        receive     transmit
    before padding   SS / FF   493.9/297.6 454.6/265.2 575.1/355.2
    after padding    SS / FF   546.5/327.8 551.6/321.4 573.8/354.5

Hold buffers after the tree fell from 2,567 to 1,818, and global route read func setup +24.9 ps (core) and
+129.3 ps (tx_clk). Routed, the second build read::

    final stage        core_clk -7.0 ps (cd_data[154] -> corrected_data[154]), tx_clk +123.7 ps
    shift, FF          core 299.3, receive 321.3, transmit 364.8 ps; worst -33.6 ps tx_data[104]
    shift, SS          core 506.4, receive 553.6, transmit 584.6 ps; worst -13.4 ps entry_word[765]

The estimate put the padded core tree 27 ps ahead of the transmit tree at FF; routed they stood 65 ps
apart (82 ps without the padding, against 58 ps estimated). The estimate misjudges the routed transmit
tree by 25 to 38 ps, so hold repair, sized on it, left the gap open, and shift hold came out worse than
without the balance (-33.6 ps against -7.6 ps at FF). The balance is kept in the common flow, where it
does nothing unless a level names its multiplexers; neither level does.

What it did show: with fewer hold buffers on ``tx_data``, the transmit read path has 124 ps of setup, so
the post-route ECO's shift round (withdrawn in run r020 for taking tx_clk setup to -111.2 ps) would now
have room. That ECO was not run here: its full re-route would have moved the top's start by over an hour.

Attempt: chain tails near the scan outputs
------------------------------------------

Every scan pin of the lane is at its south-west corner, so the northern bands' chains ended up to 240 um
from their output pins; chain 12's last flop, ``u_syndrome.syn_data[32]_reg``, reached ``scan_out[12]``
through four repeaters (374 ps at SS at global route). At the top the lane view's arc adds the lane's
clock insertion to that path, which misses the 800 ps bound by 4 to 6 ps (run r025). With
``scan_tail_reach`` (``e179bc0``), chains 2 to 12 ended 7 to 9 um from their pins. It went out with the
second build, since the chains are stitched at placement and the two changes shared that build; the top's
``scan_out`` rows keep their cause.
