r033 Transmit restarts and ring reads repaired: both levels from synthesis
==========================================================================

Three defects of the RTL and two eased checks were repaired together, and both levels were laid out again
from synthesis in the working copy's build folder (lane ``fd1cb27``, top at the RTL of ``2e0ea1c``; the
flow files are those of ``aa94168`` with the lane's pin rows for the two new flag bits). Lane 4 threads
(detailed route 8), top 8 threads, as the Makefile pins them.

Defects and repairs
-------------------

**Loss of lock cut the loss codeword.** The codeword that carries the third bad marker was decoded and
counted, but its last 222 to 480 bits never left on ``txN_data`` in the bench's runs. The lane raised its transmit restart
D + 8 cycles after word 32 of that codeword, as for a lock gain, and the reader's jump to the synchronized
write pointer threw away the last three to five transmit words still in the buffer. The new bench check (the
first wrong bit must lie at or after the end of the loss codeword, then zeros through the refill pause)
failed seven runs on the old RTL, for example::

    workload: lane 0 at 4925.639 ns: loss codeword 92 is cut 448 bits before its end
    hunt:     lane 0 at 2877.848 ns: loss codeword 52 is cut 319 bits before its end

Repair: word 33 of a codeword framed under a lock that has ended carries a new closing flag (``cw_flags`` and
``cd_flags`` bit 16) through the delay line. The transmit path zeroes the rest of the transmit word that ends
the closing word and marks it last, and the transmit buffer writes nothing after a last word until its
reader has sent it and paused. The timed restart for a loss is gone. All runs now print lines such as
``lane 0 sends loss codeword 52 whole, ending at bit 64 of the tx word``. A later check requires the stream
to resume within 48 words of the loss codeword (``2e0ea1c``), because top mutant 11 of this draw (the drain
never ended) sent zeros until the next lock and passed.

**A short receive reset lost the first words after release.** After a reset of 3 to 5 receive edges the
gearbox's filler words came so soon after the receive restart, and the first new word so soon after them,
that no restart time could drop the fillers and keep that word. The fillers reached the buffer after its
pause, the reader refilled on them (fault 6), then found it empty (fault 3) and paused again, and the first
word after the release and the 15 after it were lost. With the bench's clock offsets corrected (below), the
old RTL fails ``test=receive`` and ``test=offsets``::

    receive: lane 0 at 1976.820 ns: tx word a54288b8... is rx word 1479, so rx words 1464 to 1478, the first
             15 after the release of its rx reset of 5 edges at 1810.986 ns, were never sent

Repair: the fillers carry a filler flag (bit 17), and the transmit path drops every transmit word that holds
filler bits. The restart timing is unchanged. The receive run now has 32 receive resets, 16 of them of 3, 4
or 5 edges on locked lanes, and every word from the first one after each release is followed, with no
transmit underflow allowed.

**A core reset changed the snapshot registers while the ring could read them.** ``rsfec_counters`` cleared
its snapshot registers with its own synchronized core reset, at any phase of a ring read, while STATUS bit 0
stayed 0. Repair: the snapshot registers have no reset and load only in a snapshot, and the ring node reads a
lane register only after a snapshot command accepted since the ring reset and while none is pending
(``1ebcfae``). A second defect of the same kind was found by the new unit bench: with the request toggle odd,
a core reset shorter than a ring cycle cleared the core's acknowledge toggle for a moment, and a command
accepted then saw STATUS 0 while its snapshot was being taken. The ring node's core-side request stages and
acknowledge toggles now have no core reset (``eee58af``). ``tests/unit/ring_read_tb.sv`` (96 trials of core
and ring resets at stepped phases, toggle odd and even) fails on the old RTL with 14 captures within 2 ns of a
change and 1,478 register changes while readable, and passes on the new one.

**Lane clock insertion.** Flat timing held the lane clocks' mean insertion only within 5% of 350 ps and
counted the receive and transmit port budgets from the built tree's mean arrival. It now times those ports
from 350 ps after the clock port, in the flat run and in the run through the lane's view, so a tree's
distance from 350 ps is counted as slack (``e549e36``). The band stays for the core clock.

**Coverage and the top's mutants in CI.** ``scripts/test.sh`` now runs coverage on both levels and the top's
mutants beside the lane flow, and a check held open by a pending row still fails the test.

**Rate figure.** The bench applied each run's ppm offset to 1.2045 ns, which is already the +100 ppm period,
so the sustained runs ran at +269 ppm and the bench read 106.279 Gb/s. With the offset applied to 830.08 MHz
the workload run reads 106.261 Gb/s, measured over the longest run of corrected words on successive transmit
cycles, and the latency 145.514 ns (``test=slow`` 145.543 ns).

Function checks
---------------

At ``7ac6c21`` (RTL as in the layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Lane configuration
     - Top configuration
   * - bench (11 runs)
     - pass
     - pass (106.26 Gb/s, 145.51 ns)
   * - coverage
     - pass (226 s)
     - pass (161 s)
   * - mutants, all and control
     - 90% and 80% (878 s, 3 cores)
     - 93.3% and 80% (1,327 s, 4 cores); survivor 11 caught since ``2e0ea1c``
   * - unit benches
     - ``tx_path_tb``: 100 closing words through the buffer, at least 17 zero words after each, no underflow
     - ``ring_read_tb``: 96 trials pass

Found and left open
-------------------

- Two receive resets on one lane less than about 100 ns apart share one transmit restart: in a probe bench
  254 of 600 such pairs reported a transmit underflow and dropped up to 41 words between the resets. No bench
  run places two receive resets on a lane closer than 210 ns. Listed in the specification's open items.
- A snapshot command accepted from about one core cycle before a core reset to about three after its release
  is dropped; if it is the first since the ring reset, the lane registers then show never-loaded values
  until the next snapshot. After a core reset the core loads SPACING once without a request edge, so a write
  accepted in those ring cycles can reach the core torn for three or four core cycles. Both are listed in the
  specification.
- Top mutant 102 and lane mutant 105 of this draw survive (README, Test).

Layout
------

.. image:: ../doc/images/rsfec_top_route_r033.png
   :width: 600

The routed top of this run (placed-cell density, ``scripts/layout_picture.py`` on the final database).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - lane synthesis to global route
     - 119 + 17 + 86 + 205 + 371 s, tree 614 + 115 s, global route 299 + 122 s
     - 3.1 GB
   * - lane detailed route (8 threads, beside mutant and bench runs that took the machine to a load of 20)
     - 7,065 s (run r031: 4,530 s)
     - 15.6 GB
   * - lane final; views SS, TT, FF
     - 288 s; 220, 211, 221 s
     - 3.5 GB
   * - top synthesis to global route
     - 15 + 15 + 151 + 43 + 72 s, tree 326 + 89 s, global route 172 + 61 s
     - 2.4 GB
   * - top detailed route; ECO func + shift; final
     - 971 s; 140 + 1,256 s; 274 s
     - 9.8 GB
   * - lane sign-off (6 cores); top sign-off (12 cores)
     - 2,050 s; 2,263 s
     - not measured

Both levels routed with no violation. Flow figures: lane global route core_clk +24.2 ps, final +2.3 ps
(worst cd_data[118]), tx_clk +210.5 ps; lane clocks from the pin rx 366.1 ps and tx 380.5 ps (targets 348 and
366). Top global route core_clk +22.0 ps and every tx_clk -147.7 ps on 128 endpoints, final core_clk -50.2
ps on 67 h2c inputs behind two HB4xp67 hold cells (not confirmed by sign-off).

Lane sign-off (``signoff run signoff/rsfec_lane.toml --record``)::

    SIGNOFF FAIL rsfec_lane (not signed off): 25 passed; failed: slack, electrical
    setup/func/SS: +0.5 ps
    hold/shift/FF: -1.4 ps, scan_in[14] to u_frontend.u_rx_fifo.entry_word[363]_reg/SI; 1 of 21,574 endpoints
    pending/hold/shift/SS: nothing fails under the row (removed)
    slew/func/SS and slew/shift/SS: place5825/A 322.4 ps, place5823/A 321.1 ps (key_start repeaters)
    crossings, equiv, gatesim, lvs, drc, ir (0.365%), coverage, mutants (90%, 80%): pass

Top sign-off (``signoff run signoff/rsfec_top.toml --record``, on this lane)::

    SIGNOFF FAIL rsfec_top (not signed off): 25 passed; failed: slack, electrical; open: constrained, levels
    setup/func/SS: -24.4 ps, u_ring_node.u_sync_ring_up.q_reg/QN to gen_lane[3].u_counters.take_snapshot_reg/D;
      5 of 12,878 endpoints
    output_setup/func/SS: -144.8 ps, u_lane3/tx_data[40] to tx3_data[40]; 512 of 1,187 endpoints
    hold/func/FF: -155.6 ps on 735: the 512 receive bits ('tool:') and 223 cw_ inputs of lane 0's correction
      channel, worst -16.8 ps on gen_lane[0].u_correct.write_flags[2]_reg
    hold/shift/FF: -6.6 ps, h2c_in[7] to u_h2c_pipe.stage[7]_reg/D; 7 of 10,073 endpoints
    slew: 65 pins at SS (worst wire17094/A 493.2 ps), 62 at TT, 70 at FF; 59 of the SS pins are scan-enable
      pins of the h2c pipe's registers
    routing, lvs, drc, ir (1.194%), power (287.2 mW), clocks, crossings, gatesim, mutants (96.7%, 80%): pass

What the layout shows
---------------------

The transmit data outputs fail at the top for a reason that the release did not have. The lane flow of run
r032 puts all nine transmit padding buffers ahead of the clock multiplexer, so in shift the transmit
registers are clocked without them, early against the scan clock's mean arrival, and the shift repair holds
every ``tx_data`` output with about 200 ps of buffers (seven BUFx2 on ``tx_data[40]``). Functional mode
carries those buffers too. The top's SDC counts the transmit budget from the port, because ``at_mean_arrival``
leaves the hardened lanes out, while the lane view's clock-to-output arc also holds the lane's 380 ps of
transmit insertion, so 796 ps leave the lane against the 688 ps that the port budget allows. Counted from
350 ps after the port, as the SerDes times it and as flat timing now counts it, the same arrival leaves about
300 ps by hand; flat timing reads +194.7 ps (below). The repair belongs in the lane's shift repair, which should not delay outputs that the functional read
shares; the lane has to be rebuilt for it, and the top after it.

The remaining top misses are of kinds the release had (the snapshot path, shift hold on h2c inputs) or come
from the ECO's hold and slew repair: a hold cell of the func round in lane 0's ``cw_`` path that the FF view
still finds 16.8 ps short, and long scan-enable nets of the h2c pipe that the slew repair does not buffer.
Neither level was rebuilt again in this session.

Own checks
----------

``scripts/checks/run_all.sh`` on this build (4 passed, 1 failed), with the scan flush, floorplan check and
four-state reset check run by hand as ``make own-checks`` runs them (all pass)::

    slvt_share PASS total 0.28% (lane 0.16%, top 1.73%)
    ir_sum PASS worst sum 1.559% on VDD (VDD 1.559%, VSS 1.418%)
    gray_bus PASS worst spread 24.9 ps (tx_read_gray lane SS), worst delay 497.0 ps, 20 buses at SS/TT/FF
    lane_view PASS largest view less netlist -1.2 ps (tx_data[85])
    flat_timing FAIL worst setup -24.4 ps (core_clk func SS), worst hold -17.2 ps (core_clk func FF),
      16 lane pin classes off their view by more than 5 ps in some mode and corner, 13364 misses

Flat timing with the 350 ps reference: transmit data setup +194.7 ps at SS on every lane, receive data hold
+42.0 ps at SS and +14.1 ps at FF; the lane clocks arrive 19.9 to 33.0 ps after the reference (rx 369.9 to
370.9 ps, tx 382.2 to 383.0 ps). Shift hold fails at FF only (-13.6 ps on 29 endpoints, +15.5 ps at SS).
The core clock spreads 151.7 ps at SS through the hierarchy (481.2 to 632.9 ps).
