r008 Lane rebuilt with shift-mode hold repair, routed, final and views
=====================================================================

Run r006 failed sign-off's shift-mode hold on 180 to 259 endpoints (-70.3 ps at SS), the elastic buffers'
crossings. In shift every domain runs on ``scan_clk`` through its own tree, so a pointer leaving the receive
tree (340 ps) for the core tree (400 ps) becomes a hold path, while func bounds it as asynchronous and the
flow never repaired it. OpenSTA holds one SDC a session, so the clock-tree and global-route stages now run a
second session on the shift SDC that repairs hold only, after the functional one.

The lane was rebuilt from synthesis, because its synthesis now reads only the files of its own design file
(the RTL is that of commit ``9b7fda8``, as in run r007).

.. list-table::
   :header-rows: 1

   * - Stage
     - Session
     - Endpoints under the hold margin
     - Hold buffers
     - Time (s)
   * - Clock tree
     - func
     - 6,204
     - as r007
     - 1,029
   * - Clock tree
     - shift
     - 370
     - 2,383
     - 244
   * - Global route
     - func
     -
     -
     - 619
   * - Global route
     - shift
     - 102
     - 184
     - 201

Detailed route ended with no violation after 6,787 s on eight threads::

    [INFO DRT-0199]   Number of violations = 0.
    ROUTE violations 0

.. list-table:: Final stage (flow's own report, SS, estimated from the routed wires)
   :header-rows: 1

   * - Item
     - Global route
     - Final
   * - core_clk setup WNS (ps)
     - +8.8
     - -19.0 (32 endpoints, TNS -203.7)
   * - Clock means core / rx / tx (ps)
     - 432.9 / 352.6 / 344.7
     - 394.8 / 339.1 / 324.3
   * - Utilization
     -
     - 54%

The failing setup paths all start at ``key_gap[0]_reg`` and end in the key-equation unit's ``theta``
registers. Routing cost them 28 ps against the global-route estimate. No ECO was run on this database, so
the miss stands in the sign-off run that follows (run r010). The lane's views were written from this layout,
one corner a session.
