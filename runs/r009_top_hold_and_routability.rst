r009 Top through global route: hold repair, shift mode and the west strip
==========================================================================

The top was taken through clock tree, hold repair in both modes and global route in a series of trial runs
on the lane views of run r004 (the lane was being rebuilt in run r008 at the same time). Each trial changed
what the one before showed, and the last one routed globally with no overflow.

Delay-line clocks
-----------------

In run r005 the macros' clock pins hung on the nearest register leaf. The path report at FF showed what that
did to the leaf::

    15   77.27   18.95   35.68  485.53 ^ clkbuf_leaf_35_core_column_correction0/Y (BUFx12f_ASAP7_75t_L)
                173.43   76.17  561.70 ^ gen_lane[0].u_correct.u_ram.gen_bank[0].u_macro/wclk (fakeregfile_128x64)
                               -136.14   slack (VIOLATED)

The two clock pins' load gave a 173 ps edge and 76 ps of wire, so the macro was clocked well after the
register that launches its write data. Each macro now has a clock buffer of its own beside its pins, fed
from the column's root net. The write data then missed hold by 76 ps at the flow's pessimistic macro
derate, and hold repair closes that.

Cloned column roots
-------------------

The tree builder cloned the foot buffer of every h2c column (``clone_1_core_foot_h2c1``) and hung the
first-stage registers, 150 um north of the second stage, on the clone without a tree and without the
column's balancing. Stage-to-stage hold at FF was -110 ps. Each h2c column now has two roots, one per stage.

Hold buffers and shift mode
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Functional hold buffers
     - Shift hold buffers
     - Overflow at global route
   * - 1
     - macro clock buffers, split h2c roots
     - 11,285 (BUFx2 only)
     - 3,954 (worst -711.9 ps, ring to core)
     - 82,582 after two passes, 63,108 of it within 25 um of the west edge
   * - 2
     - delay cells freed for repair, ring tree padded to 595 ps, west strip 11.016 um
     - 4,894
     - 591
     - 0

In shift mode every domain runs on ``scan_clk``, and the ring tree's natural 105 ps against the core's 600 ps
made each ring-to-core crossing a 710 ps hold path. The ring tree is now padded like the core tree. The kit's
delay cells (``HB1xp67`` to ``HB4xp67``) are barred by the flow's ``*xp*`` rule, so repair used BUFx2 alone;
they are freed while repair runs.

The congestion report put the overflow in the west strip and over the west edge of lane 0, on the strip's
buffer nets. At 9.288 um wide its vertical nets spilled onto lane 0's M7. The strip is now 11.016 um, the
widest below the 12 um channel limit on the lane grid, and the die is 1.728 um wider (601.344 x 239.760 um).
The bump sites are unchanged.

Scan ports
----------

With every scan port on the west edge, lane 3's chain outputs missed their 800 ps bound in func by 407 ps
(630 ps inside the lane's view, 450 ps of top wiring). A lane's chain ports now lie below its own scan pins,
and no scan port path is among the failing ones.

Clock insertion
---------------

Trial 2 padded the core tree to 619 ps by the placement estimate, and global route read 657 ps. The worst
setup path then ran from the ring node to lane 3's ``cfg_spacing`` (-31.5 ps), a path into a lane whose
registers sit at 595 ps. In trial 3 the padding is trimmed after the tree to 38 ps below the target, and the
lane trunks aim lower by their share of that rise.

The first global route of trial 3 stopped in setup repair::

    0* | ... | -101.009 | -2336.7 | -2842.0 | 163 | gen_lane\[3\].u_correct.u_reset_sync.meta_reg/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (292, 18) usage=65529 limit=3300

A second run on the same database stopped at the same place. The usage is an underflow in the incremental
router after repair's first move, which begins with buffer removal. With ``-skip_buffer_removal`` on the
top's repair the stage completed.

.. list-table:: Global route
   :header-rows: 1

   * - Check
     - Trial 2
     - Trial 3
   * - core_clk setup WNS, SS (ps)
     - -31.5 (4 endpoints)
     - +0.4
   * - core_clk hold WNS, FF (ps)
     - +9.5
     - +8.9
   * - core_clk mean, min, max (ps)
     - 657.5, 628.7, 706.8
     - 587.1, 557.4, 636.4
   * - Overflow
     - 0
     - 0

Not run here: detailed route, sign-off, and any run on the lane views of run r008.
