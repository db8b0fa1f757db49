r012 Top rebuilt from its tree with the r011 fixes
==================================================

The top was built again from its clock tree with the flow of commit ``1f62422`` (clock nets named apart from
their buffers, padding sized for a 50 ps faster routed tree) on the lane views of run r010. Detailed route
ended with no violation and the GDS was merged. The final stage's report::

    core_clk       5168      618.2      579.3      669.8       90.5      595        100
    -125.9  h2c_in[70]   u_h2c_pipe.stage[70]_reg/D

The routed tree came out 22 ps faster than the placement estimate that the padding was sized on (639.8 ps),
not 50 ps as in run r011, so the mean landed 23 ps over its target. The h2c input paths carry up to three
``HB4xp67`` delay cells from hold repair after the tree, which cost 450 ps at SS against a port budget of
425 ps, and the routed wires took the rest of their setup.

Sign-off
--------

Sign-off ran from a snapshot of commit ``7bb0d5b`` without drc, lvs, bench, coverage, mutants and gatesim.
The netlist checks that failed in run r011 now pass (rtl, equiv, structure, power, parasitics). New misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
   * - ir
     - VDD 5.64% (39.5 mV at a delay-line macro of lane 3), VSS 4.34%, against 1.9%
   * - electrical
     - 440 pins over 320 ps at SS, worst 2.26 ns on the ``test_mode`` net (one BUFx4 on 574 um)
   * - clocks
     - 179 ps of clock slew at TT on h2c output registers (limit 60), port skew 51.6 ps (limit 47.1)
   * - crossings
     - raw resets into the lanes' reset pins, chain inputs into the lanes, and the reserved
       ``sts_fault[7]``, all without an entry
   * - slack
     - setup -112.8 ps at SS on the h2c inputs; hold in shift -37.5 ps on the h2c inputs

The IR drop was followed up by scaling each layer's resistance on the routed database and rerunning the
sign-off's own analysis. Dividing M8 and M9 by three gave 3.49%, M7 and its vias by two 5.04%, M5 and M6
by two 4.93%. The mesh was most of the drop, and the delay-line macros, fed by one thin core M5 pair each,
were the worst points. Run r014 takes the new grid.

The leaves with 179 ps of slew are nets of the h2c output columns on which the tree builder left registers
up to 110 um from their leaf buffer (13 leaf nets with a register further than 40 um).

Flat timing
-----------

``scripts/checks/flat_timing.py`` ran for the first time on this layout, with the lane of run r010. It first
read -819 ps of setup inside the lanes, because the top's constraints do not bound the lanes' crossings
between ``core_clk`` and their receive and transmit clocks. The check now adds the lane's own bounds for each
lane's pair of clocks. It then reads (SS unless stated):

- func setup -104.8 ps on 241 endpoints, the same h2c inputs; hold -8.7 ps at FF on 70 endpoints;
- shift hold -264.6 ps on 3,160 endpoints. In shift each lane's registers run on the lane's own
  ``scan_clk`` pin, which the top feeds straight from the port, while the top's registers get the padded
  core tree. Lane outputs into top registers then miss hold by the difference. The top's own sign-off does
  not see this, because the lane's timing view is written in func;
- core skew 135.1 ps through the hierarchy (limit 100), and transmit clocks at 325.6 ps mean against 350 ps.

The receive-data hold, which is a 'tool:' row at the top's own sign-off, passes in flat timing (+33.5 ps
at SS).
