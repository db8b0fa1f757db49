r010 Lane sign-off on the rebuilt layout
========================================

The whole sign-off was run on the layout of run r008 (RTL of ``9b7fda8``, bench and constraints of
``e8bba0b``) with ``--record``, which wrote the lane's row of ``runs/signoff.csv``. The verdict was::

    SIGNOFF FAIL rsfec_lane (not signed off): 23 passed; failed: rtl, slack, electrical

Against run r006, the bench, coverage, mutants, gate-level simulation, structure and crossings now pass.
Each of those had a cause found in this session:

- Gate-level simulation from random starts failed in r006 because the bench released the core reset at the
  first clock edge, before the reset synchronizers had seen it. With a random start the core then never
  reset. The bench now releases it from its sequence alone, and all 14 gate-level items pass (four starts
  each).
- The bench's latency window after a restart did not allow for the 1 ps time grid on which its clock edges
  are placed. It now does, and every run passes.
- The crossing entries named RTL signals. They now name registers as the netlist has them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r006
     - r010
   * - Bench runs passing
     - 5 of 7
     - 7 of 7 (13 items)
   * - Line and branch coverage
     - not reported
     - 100% and 99.7%
   * - Mutants caught, all and control
     - not drawn
     - 86.7% and 75% (bars 85% and 70%)
   * - Setup WNS, func, SS (ps)
     - -8.9
     - -19.0 (32 endpoints)
   * - Hold WNS, shift, FF (ps)
     - -50.4 (259 endpoints)
     - -21.3 (135 endpoints)
   * - Static IR drop, VSS
     - 0.395%
     - 0.539% (3.77 mV)
   * - Power, TT, workload
     - 36.47 mW
     - 36.83 mW
   * - Die and core area (um2)
     - 25,758
     - 25,758 and 25,032
   * - Cells after synthesis
     - 78,540
     - 78,324

What still fails, each with its figure in ``signoff/pending``:

- rtl: 2,187 of 10,582 registers' next states differ from the RTL, most of them the transmit buffer's words
  and write side, while equiv (netlist against synthesis) and the gate-level runs pass. Not examined.
- slack: setup -19.0 ps into the key-equation unit's ``theta`` registers, and shift-mode hold -21.3 ps at FF
  on the transmit buffer's pointer synchronizers, both after detailed routing took what global route had
  left. No ECO stage has been run on the routed lane yet.
- electrical: 15 pins at SS over the 320 ps slew limit, worst 352 ps.

The project's own checks on this layout: scan flush PASS (16 chains, 10,391 flops), floorplan PASS, Gray
buses PASS (40.8 ps spread, 313.0 ps delay, SS).

RTL freeze
----------

RTL freeze is declared with this run, at the RTL of commit ``9b7fda8``: every bench run passes, coverage is
100% of lines and 99.7% of branches, and the gate-level runs from random starts pass. The lane's die at a
utilization of 52% is 115.776 x 222.480 um (25,758 um2), 54% utilized after routing. The failing rtl item
(register matching) is open, and a change it calls for would come with its report.
