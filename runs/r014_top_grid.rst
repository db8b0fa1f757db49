r014 Top on the denser grid
===========================

The top was built again from synthesis with the grid of commit ``c7a4203`` and the padding sized for a 22 ps
faster routed tree, on the lane views of run r010. The grid changes follow the IR analysis of run r012:

.. list-table::
   :header-rows: 1

   * - Layer
     - r012
     - r014
   * - M8, M9
     - 1.6 um straps, one per rail every 25 um
     - 1.5 um straps, 1.0 um apart, one per rail every 5 um
   * - M7
     - 0.544 um every 10.8 um
     - the same, offset so that a pair lies over every register-file column
   * - M5
     - 0.12 um every 5.4 um
     - 0.12 um every 2.7 um, and 0.216 um straps every 1.152 um over each register file, joined to M6
   * - Bump feed points
     - one M9 strap under each pad
     - every M9 strap of the pad's rail under the pad (2,916 points)

Global route had no overflow (M5 at 5.35% of its tracks against 3.81%) and met setup by its estimate
(+0.4 ps). Detailed routing took 2 hours on eight threads against 50 minutes for run r012: it was down to 13
violations after 10 passes and held at 5 for another 10 before it ended clean. The post-route ECO was not
run on this layout, because its re-route would have taken as long again, so the final stage read the routed
database directly (``make ECO_rsfec_top=0``).

Sign-off ran from a snapshot of this layout without drc, bench, coverage, mutants, levels and record. That
snapshot's build folder held no lane sign-off run, so its power and IR checks loaded the lanes with nothing
(129.7 mW in all), which the specification calls an invalid analysis. Power and IR ran again with the lane's
run of r010 in place (each lane at 36.83 mW)::

    PASS  ir           2 of 2 items passed, 1344 s
    VDD  Worstcase IR drop: 8.35e-03 V   Percentage drop  : 1.19 %
    VSS  Worstcase IR drop: 7.03e-03 V   Percentage drop  : 1.00 %
    figures: power_mw=277.01

With the lane's own drop of run r010, ``scripts/checks/ir_sum.py`` reads 1.613% on VDD and 1.544% on VSS,
under the 3% sum.

.. list-table::
   :header-rows: 1

   * - Figure
     - r013 (first grid, ECO)
     - r014 (new grid, no ECO)
   * - IR drop VDD, VSS
     - 5.67%, 4.35%
     - 1.19%, 1.00%
   * - setup WNS at SS
     - -115.8 ps (20 endpoints)
     - -58.7 ps (52 endpoints, h2c inputs)
   * - shift hold WNS at FF
     - met
     - -35.7 ps (242 endpoints, h2c inputs)
   * - slew pins over 320 ps at SS
     - 154
     - 430 (the ``test_mode`` net and the tie net, which the ECO repairs)
   * - core mean, spread (flow report)
     - 597.1 ps, 92.9 ps
     - 609.2 ps, 121.3 ps
   * - port skew at SS
     - 50.2 ps, 1 register
     - 80.4 ps, 272 of 1,088 registers (h2c input column)
   * - LVS
     - fails (patches)
     - passes

Passing: lock, size, structure, equiv, rtl, crossings, gatesim, placement, grid, parasitics, corners, power,
macros, routing, lvs, exceptions, sdc, and ir with the lanes loaded. The IR drop now meets the top's 1.9% and, with the lane's 0.539%, the 3%
sum. The h2c input column's registers sit 80 ps after the mean, and its port budget then needs hold buffers
in both modes. The remaining timing and slew misses are those that the ECO stage repaired on run r012, and
its run on this layout is the next step.
