r004 Lane clock trees, global and detailed route
================================================

The lane of commit ``1e937f0`` (RTL as in ``7594b52``) was taken from placement through the clock trees,
global route with repair at SS and FF together, and detailed route on 8 threads. Placement repeated run
r003 exactly (core_clk WNS +85.5 ps, 49% utilization, no overflow).

Clock trees
-----------

The first attempt stopped in its checks after 13 minutes::

    Error: cts.tcl, 105 20680 supply pins unconnected, first: clkbuf_regs_1_rx_clk/VDD ...

The tree and repair buffers were never joined to the supply nets. The stage now runs ``global_connect``
before its checks, as the global-route stage does.

The lane's insertion targets were split from the specification's figures measured at the top's ports
(595 ps core, 350 ps lane clocks): 400 ps for the core clock from the lane pin, 340 ps for the lane clocks.
The scan enable is left free during repair after the tree, so that the scan paths between neighbouring
flops get hold repair on the same trees that shift mode uses.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Target (ps)
     - Mean after tree (ps)
     - Mean after global route (ps)
     - Skew after global route (ps)
   * - core_clk
     - 9,167
     - 400
     - 414.4 (no padding)
     - 424.2
     - 39.1
   * - rx_clk
     - 1,053
     - 340
     - 353.5 (6 padding buffers)
     - 362.9
     - 21.0
   * - tx_clk
     - 162
     - 340
     - 352.9 (9 padding buffers)
     - 362.9
     - 10.9

The padding stops one buffer (about 18 ps) late, and repair adds about 10 ps afterwards, so the lane clocks
end 23 ps above their target. With the top's wiring the lane clocks then read about 368 ps from the top port
in the development run of the flat-timing script, 5% above 350 ps.

Repair after the tree found 6,659 hold endpoints and inserted 8,724 hold buffers, most of them on scan paths
once the scan enable was free. Global route found 357 more and inserted 335.

Timing after global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk setup WNS (ps)
     - core_clk hold WNS (ps)
     - rx_clk / tx_clk setup WNS (ps)
     - rx_clk / tx_clk hold WNS (ps)
   * - SS
     - +1.5
     - +35.0
     - +505.5 / +271.0
     - +16.1 / +46.3
   * - FF
     - +155.1
     - +15.4
     - +591.8 / +597.8
     - +16.0 / +16.3

The worst setup paths are the ``cd_data`` inputs into ``corrected_data`` with the channel's 65% of the period
as input delay. Global route used 21.7% of the resources with no overflow and 722,524 um of wire. The lane
has 95,383 instances (12,460 repair buffers, 1,001 clock buffers) on 13,353 um2, 53% of the core.

Detailed route
--------------

The router took the guides of the global-route stage. Violations fell from 34,480 in the first pass to 541
after six passes, 1 after ten, and 0 after thirteen, in 7,472 s on 8 threads (14.4 GB).

Final stage and views
---------------------

- The first final stage stopped in filler placement (``DPL-0050 No fillers found for LVTN``): rows take the
  flavour of their cells, so fillers of all three flavours are now offered.
- The first GDS merge stopped because KLayout takes the format from the file name (``9_final.gds.tmp``).
- The first lane views read the routed lane after ``extract_parasitics`` alone, which left the timer without
  wire parasitics, so the core clock read 236 ps at SS. The views now read the SPEF that the final stage
  writes, and give 377.2 ps (SS), the mean from the lane pin without a port driver.

With extracted parasitics at SS and the port drivers of the SDC, the final stage reads core_clk WNS -19.2 ps
(TNS -75.5 ps, 14 endpoints, all ``cd_data`` inputs into ``corrected_data``), rx_clk +500.7 ps and tx_clk
+274.7 ps, and clock means of 398.5 (core), 350.9 (rx) and 343.2 ps (tx) against 400 and 340 ps.

The sign-off run on this layout is in run r006.
