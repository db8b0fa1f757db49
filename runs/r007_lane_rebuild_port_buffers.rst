r007 Lane rebuilt with the receive-reset fixes and port buffers, through global route
=====================================================================================

The lane was rebuilt from synthesis with the RTL of commit ``9b7fda8`` and the port buffers that sign-off's
electrical check asked for in run r006 (``buffer_ports`` for inputs and outputs, and ``insert_buffer`` for
``test_mode`` and ``scan_en``, which the functional SDC holds by case analysis). Placement inserted 330 input
and 503 output buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Clock means core / rx / tx (ps)
     - Utilization
   * - Placement (ideal clocks)
     - +70.5
     - not timed
     -
     - 49%
   * - Global route
     - +8.8
     - +16.0
     - 432.9 / 352.6 / 344.7
     -

Global route had no overflow. The detailed route, final stage and sign-off of this lane were not run in this
session, so run r006 stays the lane's only whole sign-off run, on the older RTL.
