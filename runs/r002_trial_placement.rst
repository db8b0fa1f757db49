r002 Trial placement of the lane and the top
============================================

The first placement of both levels at the mission clock, with scan flops swapped in and stitched, clock gates,
5% OCV derates and 3% setup uncertainty, ideal clocks, at SS (0.63 V, 100 C, RVT and LVT). The lane was placed
from a snapshot of the RTL taken before commit ``11f1c36``, then again from commit ``11f1c36`` in the CI flow.

Diagnosis
---------

The first lane placement missed core_clk by 114.5 ps on 20 endpoints, all of the same kind::

     slack  startpoint        endpoint
    -114.5  cfg_spacing[9]    u_frontend.u_align_lock.period_lower[14]_reg/D
    -104.0  cfg_spacing[9]    u_frontend.u_align_lock.period_lower[13]_reg/D
     -24.1  cfg_spacing[2]    u_frontend.u_deskew_gearbox.spacing_less_one[12]_reg/D

The marker spacing entered the lane unregistered. Its input budget of 612 ps (the top's share of the bus
split) left 330 ps for the product 1360 x SPACING that the lock unit registers. Every other path had at
least 56 ps of slack. The top placement showed the same paths from the ring node's spacing register into
each lane (-94.1 ps), because the lane's timing view then had no boundary register either.

Fix
---

``cfg_spacing`` now enters the lane through a boundary register like the other top-to-lane buses (commit
``11f1c36``). The spacing is static in operation, so the extra cycle changes nothing that the specification
states.

.. list-table::
   :header-rows: 1

   * - Level, run
     - core_clk WNS (ps)
     - TNS (ps)
     - rx, tx WNS (ps)
     - Utilization
     - Overflow
   * - Lane, before
     - -114.5
     - -1,059
     - +600, +124
     - 49%
     - 0
   * - Lane, after (CI flow, ``11f1c36``)
     - +118.1
     - 0
     - +590, +199
     - 49%
     - 0
   * - Top, before (old lane view)
     - -94.1
     - -312
     - all >= +420
     - 76% with macros
     - 9,911 (M2, M4, M6)

The worst lane paths are now the key equation's gamma broadcast into the locator output registers (+118 ps)
and the readout start into the error-vector expansion (+123 ps). Global routing of the placed lane used 47%
of M3 and 29% of M2, with no overflow.

Open
----

- The top was not placed again with the new lane view in this run. Its congestion (mostly M2) and the
  placement of the ring node and counters, which settled in the south channel instead of the west strip,
  are the next floorplan work.
- Clocks are ideal. Hold, clock insertion and skew are not judged before the clock tree.
