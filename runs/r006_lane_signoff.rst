r006 First whole sign-off run of the routed lane
=================================================

``signoff run signoff/rsfec_lane.toml`` on the routed lane of run r004, in both modes at SS, TT and FF, with
the RTL of commit ``1e937f0`` (the receive-reset fixes of ``9b7fda8`` came after it). The run took 2,300 s and
ended ``SIGNOFF FAIL`` with 17 checks passed. Every failing item stands in ``signoff/pending`` with its figure.

Passed
------

lock, size, design, placement, equiv, grid, parasitics, corners, lvs, drc, power, exceptions, constrained,
clocks, sdc, routing and ir. Routing has no marker, and the kit's DRC deck found nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 115.776 x 222.480 um (25,758 um2), core 113.616 x 220.320 um
   * - Placed cells, cell area, utilization
     - 92,115 cells, 13,257 um2, 53.3%
   * - Wire, vias
     - 580,402 um (M3 322,774 um), 1,013,197 vias
   * - Power on the workload, TT
     - 36.47 mW (clock 8.01 mW, leakage 0.11 mW)
   * - Static IR drop
     - 0.395% (2.77 mV), limit 1.0%
   * - Mean clock arrival at SS
     - core_clk 398.5 ps, rx_clk 350.9 ps, tx_clk 343.2 ps (targets from the lane pin 400 and 340 ps)
   * - Setup slack, func
     - SS -8.9 ps, TT +95.6 ps, FF +149.3 ps
   * - Hold slack, func
     - SS +11.7 ps, TT +17.4 ps, FF +4.2 ps

Failed
------

- bench, coverage, mutants: the bench's one-word latency step after a receive restart, and the receive-reset
  faults that ``test=receive`` found in this RTL (fixed in ``9b7fda8``). Coverage and mutants are not
  reported while a run fails.
- gatesim: on the synthesized netlist the occupancy assertion fired from random starts before reset had
  acted; it is now guarded by the raw reset. On the final netlist, from seed 3 and from all ones, lane 2
  reported a lock loss at 618.3 ns that no event caused, so some register is not reached by reset. Not yet
  traced.
- rtl: 2,340 of 10,494 registers differ in next state and 428 RTL registers have no partner, in the
  Chien-Forney unit, while equiv (synthesized against final netlist) passes. Not yet examined.
- structure: ``sts_fault[7]`` is a constant output and ``cd_flags`` are unread inputs, neither listed.
- crossings: the entries name RTL signals, while the netlist has register names
  (``u_frontend.u_rx_fifo.write_gray[*]_reg``), so 2,072 crossings matched none.
- slack: setup -8.9 ps on two ``cd_data`` inputs at SS; hold in shift mode -70.3 ps (SS) to -50.4 ps (FF) on
  180 to 259 endpoints, the elastic buffers' functional crossings, which shift mode times on one scan clock
  and which the flow never repaired in that mode.
- electrical: the transmit reset synchronizer's ``test_mode`` and output nets reach 511 ps of slew against
  320 ps, and 74 input ports reach logic with no buffer.
- record: ``runs/signoff.csv`` has no row yet.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_flush.py`` on ``9_final.odb``
     - SCAN FLUSH PASS, 16 chains, 10,382 flops, longest chain 706 (235 s)
   * - ``scripts/check_floorplan.tcl`` on ``9_final.odb``
     - PASS, utilization 53.3% (target 52% +/- 4)
   * - ``scripts/checks/gray_bus.py`` on sign-off's netlist and SPEF
     - PASS, worst spread 52.1 ps, worst delay 166.0 ps (tx read pointer, SS)
   * - ``scripts/checks/slvt_share.tcl`` (lane final, top placed)
     - PASS, 0.06% in total
   * - ``scripts/xprop.sh``
     - XPROP PASS on the RTL of ``1e937f0``

Flat timing and the IR sum need the routed top and were not run.

.. image:: ../doc/images/rsfec_lane_route.png
   :width: 300
   :alt: Cell density of the routed lane

Next
----

Rebuild the lane with the fixed RTL, constrain and repair shift mode's hold, buffer the input ports, fix the
crossing names and structure entries, and trace the reset fault that the final netlist shows from random
starts.
