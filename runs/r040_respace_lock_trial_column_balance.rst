r040 SPACING writes on a locked lane: lock mend, a lane and top trial with the trim's column balance
=====================================================================================================

The lane was laid out from synthesis on the RTL of ``e8ca7e4`` (11 route threads, 4 for the other stages)
and the top on it from synthesis (8 threads), in the build folder of the working copy, with the flow of
``1b4fd96``. While the top was being laid out, the new bench sequence found a second way into a lock with
every position hunting, mended in ``dc9154e``, so both layouts of this run are trials of the flow on a
superseded RTL. They are not signed off, and the last finished layout stays that of ``fc83b7d`` (runs r038
and r039). The lane on ``dc9154e`` was started from synthesis in a second build folder and had not finished
when this record was written.

Causes and changes
------------------

**Marker flags after a SPACING change.** A locked lane whose SPACING changed stayed locked. The deskew
gearbox's codeword count, which sets the marker flag of the framed codewords, wrapped at the new spacing from
its old value, while the lock's countdowns reloaded at every expected marker with the new period and so
checked the markers from the last old one in steps of the new spacing. The flag then left the markers that
the lock checked: an uncorrectable codeword that carried the marker group had its headers k = 0 to 4
inverted, and another had them left alone. Now (``e8ca7e4``) a locked lane loses lock in the word in which a
new spacing reaches the lock's last register stage (``respace``), and the gearbox takes the spacing only while
it is not framing and at a lock start, so in the few cycles before the loss its count stays on the markers
that the lock checks. The interface's rows for a SPACING write in mid-traffic and while a lane hunts now say
that the lane relocks on the new spacing B within 2B + 1 codewords of the write (``38b9e1c``).

**A lock with every position hunting.** ``drop_all``, which sends every position back to the hunt one word
after its decision, was set from ``respace && !locked`` in the word in which the lane gained lock, so the lane
was locked while all four positions hunted (relock after 72 codewords instead of 63). ``e8ca7e4`` takes no
gain in the ``respace`` word. The new bench sequence then found the word before it: a new spacing that
arrived in the word in which the group's last position confirmed let the gain through in the next word,
together with ``drop_all`` (a probe in a scratch copy: ``respace`` and ``confirm_next = 1001`` at 8683.589
ns, ``gain`` and ``drop_all`` at 8685.471 ns), and the lane locked 2 codewords before the first markers of
the new spacing. A gain now also waits for a word without ``drop_all`` (``dc9154e``).

**Bench.** The errors run (``2de9ecc``), the case set with uncorrectable codewords, goes on after its own
stream and closing break: SPACING is lowered (4 to 2) and raised (2 to 4) on locked lanes in mid-codeword,
written six times at the first rx words of uncorrectable loss codewords so that the new value meets the
gearbox at a codeword boundary, and written in 14 trials across a lock gain on hunting lanes, 0.71 ns apart.
The far end moves its markers where an unmended lock would check them, and every transmitted bit is
compared, the headers of marker codewords and their neighbours included. It fails on ``e8ca7e4~1`` ("lane 1
still sends corrected codeword 127 after the SPACING write of 2 in codeword 126"), on ``e8ca7e4`` ("lane 2
locks with codeword 268 after SPACING 2 was accepted at 13773.300 ns, before the first two markers 268 and
270 of the new spacing") and with the gearbox's change alone reverted ("loss codeword 154 is cut 5440 bits
before its end"). All 12 runs pass on ``dc9154e`` at both levels (top 25 of 25 items, lane 18 of 18); the
errors run takes 5.4 s (1.2 s before), the twelve runs 26 s.

**Lane slew.** The trial lane's routed ``test_mode`` net into its core clock multiplexer read 376.8 ps at SS
and 341.4 ps with its inverter at SLVT, against 320 ps, and the transmit clock multiplexer's scan arm 323.0
ps at SLVT. The slew stage (``1b4fd96``) now gives a driver still near the limit at the fastest flavour the
next drive strength of its function (``INVx1`` to ``INVx2``, ``AND2x4`` to ``AND2x6``: 246.8 and 306.3 ps on
the old wires), legalizes it with every other cell held, and routes the signal nets again while the clock
nets whose pins did not change keep their wires. Routing only the resized cells' nets, with every other net
keeping its wires, stopped the detailed router twice with DRT-1231 (``u_syndrome.syn_data[81]_reg/SE``
without an access point).

**Core clock columns at the top.** Run r039's flat timing read the core clock 105.5 ps apart at FF through
the hierarchy, its latest registers in lane 0's h2c input column, which the ECO's balance had read 22.4 ps
after the mean before its own re-route. The trim now opens (``2c2d94d``, ``1b4fd96``) with an extraction of
the ECO's wires and a session that reads them before the SDC and takes balance buffers off each column by
the ECO's rule, one for each 26 ps after the mean of all registers. The net into a changed foot is left
without wires for the trim's own route. It runs about 1 um from the balance buffer now beside the foot, so
the hold sessions, which read it without wire, are off by less than a picosecond.

Lane (trial, ``e8ca7e4``)
-------------------------

80,193 cells after synthesis (run r038: 80,111). Global route setup +24.4 ps at SS. Detailed route: 0
violations after 33 iterations in 4,047 s on 11 threads (run r038: 10,740 s on 8); 5 were left from the
17th to the 30th. Slew stage: 2 flavour swaps and 2 drivers resized, then the signal re-route (949 clock
nets kept), 0 violations, 2,758 s. Final stage setup +18.9 ps; clock means from the lane pin at SS: core
399.0 ps (run r038: 428.5), receive 351.4 ps, transmit 361.7 ps. Sign-off's slack and electrical checks
alone (``--only slack,electrical``), not recorded::

    PASS  electrical   13 of 13 items passed; slew/func/SS: 0 pins over, worst 0.2883 ns (an XOR of the syndrome)
    PASS  slack        30 of 30 items passed
    figures: setup_slack_ns=0.014182 hold_slack_ns=0.009504

Top (trial on that lane)
------------------------

Stage times (8 threads, route 11): detailed route 706 s, ECO 1,473 s (with the lane's route beside it),
trim 1,720 s, final 325 s. The ECO's functional round took one balance buffer off lane 0's h2c input column
(31.7 ps after the mean). The trim's balance session, on the ECO's routed wires (``8_trim.balance.txt``)::

    TRIM column west         mean 642.8 ps, all registers 603.7 ps, 1 balance buffers taken off
    TRIM column h2c0_out     mean 631.4 ps, all registers 603.7 ps, 1 balance buffers taken off
    TRIM column h2c0_in      mean 620.0 ps, all registers 603.7 ps, 0 balance buffers taken off
    TRIM core_foot_west driven from 0.9 um away, without wires until the trim's route
    TRIM core_foot_h2c0_out driven from 1.2 um away, without wires until the trim's route

The trim took 78 hold buffers off and padded 399 of 914 register inputs below its hold floors (run r039:
178), most of them inputs of lane 0's correction channel from the new lane, whose core clock now reaches its
registers 29.5 ps earlier from its pin. The flavour stage swapped 4 cells for setup and no clock buffer for
port skew. The final stage reads the core clock at 606.0 ps mean, 562.2 to 640.9 ps over the top's
registers.

.. image:: ../doc/images/rsfec_top_route_r040.png
   :width: 640
   :alt: Routed top of the trial, placed-cell density

Sign-off's slack, electrical and clocks checks alone (``--only slack,electrical,clocks``), not recorded::

    OPEN  slack        hold/func/SS, TT, FF: the 512 receive data bits alone ('tool:' row), -268.4, -183.5
                       and -138.2 ps
    PASS  electrical   slew/func/SS: 0 pins over; worst hold15069/A 0.3064 ns
    PASS  clocks       port_skew/func/SS/core_clk: 34.9 ps (at most 47.1), u_h2c_pipe.stage[410]_reg/CLK
    figures: setup_slack_func_SS 11.8 ps (ring_up synchronizer into lane 3's snapshot register),
             hold_slack_shift_FF 14.8 ps, func hold at FF beside the receive bits +0.3 ps
             (gen_lane[0].u_correct.write_data[10] from u_lane0)

Flat timing (``scripts/checks/flat_timing.py`` on those slack runs of both trial levels), FAIL::

    flat_timing FAIL worst setup 11.8 ps (core_clk func SS), worst hold -72.3 ps (tx1_clk func FF), 15 lane pin
    classes off their view by more than 5 ps in some mode and corner, 13366 misses
      func  FF     core_clk   44014   349.5   315.3   414.9   99.6       -   100  registers

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0
     - Run r039
     - Run r040 (trial)
   * - func setup at SS
     - -27.6 ps on 1
     - +10.9 ps
     - +11.8 ps
   * - core func hold at FF
     - -3.9 ps on 2
     - +6.5 ps
     - +0.2 ps
   * - transmit data hold at FF (listed)
     - not counted from 350 ps then
     - -73.8 ps
     - -72.3 ps
   * - shift hold at SS
     - -52.9 ps
     - +30.4 ps
     - -42.8 ps on 251
   * - shift hold at FF
     - -24.5 ps
     - +3.6 ps
     - -18.2 ps on 106
   * - core clock spread at SS
     - 160.3 ps
     - 147.3 ps
     - 147.9 ps
   * - core clock spread at FF
     - 96.7 ps
     - 105.5 ps
     - 99.6 ps
   * - lane pin classes off their view by more than 5 ps
     - 22
     - 24
     - 15

The column balance brought the core clock's earliest registers at FF from 308.1 to 315.3 ps (the new lane's
tree), and its latest stand at 414.9 ps, so the spread at FF passes by 0.4 ps, and at SS it is 0.6 ps
worse than run r039's (still better than release 1.0's 160.3). The trial is worse than run r039 in shift
hold through the hierarchy: the worst paths run from the ``scan_en`` port into the lanes' transmit buffer
registers (``u_lane3/u_tx_fifo.tx_data[71]_reg`` at SS), which the lane's view does not time in shift. This
was not analysed further in this session and stands against the next layout.


Not run on these trials: the full sign-off of either level, the own checks other than flat timing, the
hand-off and the gate-level latency run. Two CI rehearsals on ``2de9ecc`` (clean clone, empty HOME)
passed, 13 of 13: 1,623 s of tests with both layouts running beside it, and 1,013 s with only the second
lane's route and flat timing beside it (mutants 869 s lane, 1,012 s top, since the errors run is 4.2 s
longer and mutants repeat it). Coverage 100% and 99.7% (lane), 100% and 99.75% (top); mutants 90% and 80%
(lane), 93.3% and 85% (top), the survivors of ``fc83b7d``.
