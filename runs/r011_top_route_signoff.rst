r011 Top routed on the r008 lane, first sign-off run
====================================================

The top was built from its floorplan on the lane views of run r008, with the flow of commit ``e8bba0b``.
Global route had no overflow and met timing by its estimate (+0.5 ps setup at SS, +9.5 ps hold at FF, core
mean 588.3 ps). Detailed route ended with no violation after about 40 minutes on eight threads, and the GDS
was merged with the lane's.

.. image:: ../doc/images/rsfec_top_route.png
   :width: 640
   :alt: Routed top, cell density

The final stage's own report, from the extracted wires, read a different clock tree::

    core_clk       5168      498.7      442.5      583.1      140.6      595        100
    -100.6  u_lane3/sts_fault[5]   gen_lane[3].u_counters.status_events[5]_reg/D

The routed tree came out 90 ps faster than global route had estimated, and its spread grew from 86 to 141 ps.
Paths from the lanes, whose registers sit at their own 595 ps, into the top's earlier registers lost that
difference. The padding is now sized on the placement estimate plus the measured difference of 50 ps, and
the lane trunks by their share of it.

Sign-off ran from a snapshot of commit ``fab3cdd`` and was stopped after 1,954 s, once routing had passed, to
free the machine for the rebuild. DRC, LVS, mutants, levels and record had not finished.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, size, design, bench (20 items), coverage, placement, corners, grid, exceptions, sdc, macros,
       routing
   * - Fail
     - parasitics, electrical, slack, clocks, constrained
   * - Error
     - rtl, structure, crossings, equiv, gatesim (final), power, ir
   * - Not finished
     - drc, lvs, mutants, levels, record

The errors have one cause. The top's clock script named the trunk's nets and the macro clock buffers' nets
after their buffers (``core_trunk_0``), and Yosys refuses a cell and a wire of one name in a module::

    ERROR: Cannot add cell `\core_trunk_0' because a signal with the same name was already created

The same clash left those 19 nets without parasitics, which is where the 2.26 ns slew readings sit. The
flow now gives such nets their own names. The remaining misses are listed with their figures in
``signoff/pending``; among them the receive-data hold at the top (-235.6 ps at SS), which is a 'tool:' row
(review R16): the tool's mean arrival leaves the lanes out, so the top counts the receive budget from the
port. The shift mode also lacks a lane view: the lane's one view is written in func, whose clock pins carry
no clock in shift.

Own checks on this layout: SLVT share 0.00% at the top and 0.06% in total (PASS). The floorplan check first
failed on targets that had not followed the top's supply pins on M9 and its mesh above M7; with the targets
corrected it passes (pin sides of 2,397 ports, channels at most 11.880 um, 16 chains of 5,241 scan flops).
The scan flush failed on the same netlist clash. Flat timing and the IR sum could not run.
