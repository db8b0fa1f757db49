rsfec design review
===================

The plan was reviewed before design work by reading it against the requirements from three sides: ordinary
operation, limits and error cases and mode changes, and the budgets. A second reading of the plan added the
cases R12 to R14. Each row gives the failing case, its severity, the fix taken into the specification and the
test or run that covers it. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Unit counts mapped to ASAP7 put a lane with a 16-wide Chien-Forney unit and 16 inverters above 58,000
       cells before the front end.
     - blocker
     - One locator pass feeds a single pipelined Forney unit with one inverter and an error list of 15
       entries. The lane is sized from the first synthesis.
     - Per-unit cell count of the first synthesis (run record ``runs/r001_first_synthesis.rst``) and the
       sign-off size check.
   * - R2
     - A transmit side that pulls error vectors when its buffer runs low has a loop of 6 to 9 core cycles, so
       an 8-entry buffer overshoots and undershoots by more than it holds.
     - serious
     - Readout is paced from the write side, each word read D cycles after its write. The transmit buffer
       only absorbs phase from half full.
     - ``test=workload`` (+100 ppm) and ``test=slow`` (-100 ppm) check every bit and read the sticky overflow
       and underflow bits at the end.
   * - R3
     - With a pulled readout, a transmit reset stops the readout while writes go on. Latency stays above
       150 ns, decoded results have nowhere to go and the delay line overflows.
     - serious
     - The core keeps reading during a transmit reset and drops the words. The buffer restarts half full.
     - ``test=resets``: the transmit reset of lane 2 alone in mid-traffic, latency after release within one
       transmit word of that before, every later bit exact.
   * - R4
     - Scan shift through a scanned reset synchronizer clears its domain, so a 0011 flush pattern comes out as
       zeros.
     - serious
     - The reset-synchronizer wrapper passes the reset port straight through under ``test_mode``, and the
       reset ports are held inactive during shift.
     - ``scripts/scan_flush.py``: every chain of a level's database flushed with 0011 in a gate-level run.
       On the placed databases it found ``scan_out[0]`` shorted to a tie net in the written netlist (fixed in
       the final stage, run r004); the routed lane's result is in run r006.
   * - R5
     - A rotation-only lane map accepts 4 of the 24 FEC-lane orders. With lanes 0, 2, 1, 3 every codeword is
       marked uncorrectable.
     - serious
     - A per-position lane map from the markers' lane codes, applied in the framing and inverted in the
       transmit multiplexer.
     - ``test=lanes``: orders 0,2,1,3, 3,1,0,2, 1,0,3,2 and 2,3,1,0 with bit skew up to 64 bits.
   * - R6
     - An insertion-delay ceiling of 350 ps on the lane clocks lets a 200 ps tree change transmit data 60 ps
       before the hold edge the SerDes assumes, while slack counted from the mean arrival stays positive.
     - serious
     - Lane clock trees are built to 350 ps as a target, and the project's script checks the measured mean
       against 350 ps (595 ps for the core clock).
     - The flow's clock report on the routed lane (398.5, 350.9, 343.2 ps, run r004) and
       ``scripts/checks/flat_timing.py`` through the hierarchy, which counts the port budgets from 350 ps
       after the lane clock port. Run r043: at SS the lane clocks reach 356.2 to 365.2 ps (mean of each
       clock) and transmit setup and receive hold pass; at FF the transmit trees reach 202.8 to 210.4 ps and
       transmit data hold reads -73.2 ps on the 128 outputs of each lane, so the case stands at FF (open, in
       ``signoff/pending``).
   * - R7
     - A readout start above about 106 words makes a key-equation result wait past the next syndromes and
       pairs error vectors with the wrong data.
     - minor
     - D is derived from the decode schedule with its occupancy window in the specification.
     - An RTL assertion on the occupancy window at every read in every testbench run, the index-mismatch
       status bit read at the end of each run, and equal latency figures across runs.
   * - R8
     - The latency budget left out the Forney pipeline, the transmit pointer synchronizer and the standing
       content of the transmit buffer, 5 to 8 ns.
     - minor
     - The budget table reads 143.3 ns at P = 16, and P below 14 does not fit.
     - ``FIGURE latency_ns`` at +100 and -100 ppm and the goal on ``bench_max_latency_ns``. ``test=ppm`` runs
       lanes 0 and 2 at +100 ppm and lanes 1 and 3 at -100 ppm, swaps the signs at codeword 48 and prints a
       ``LATENCY`` line with the marker minimum and maximum for each lane and sign. It fails above 150 ns or
       with fewer than 6 markers. On the RTL with the per-lane read multiplexer it read 143.78 to 145.52 ns
       (lane 3 highest, the two signs 0.03 ns apart), and with a 0.975 ns core clock it failed on lane 3 at
       151.54 ns.
   * - R9
     - The 32-bit codeword counter saturates after 220 s, and without a clear every later read is all ones.
     - minor
     - A snapshot clears the live counters in the same cycle and keeps that cycle's increment.
     - Every testbench run: snapshots back to back through the run, whose sums must equal the model's
       codewords, corrected codewords, uncorrectable codewords and corrected symbols.
   * - R10
     - A 10% derate of the macro's typical read (218 ps) is about 95 ps optimistic at SS and hides about 80 ps
       of hold exposure at FF.
     - minor
     - The macro is derated by the kit's own TT-to-SS and TT-to-FF ratios, and macro-path figures are marked
       as estimates.
     - The derate in the SDC of each mode, checked by sign-off timing at SS and FF.
   * - R11
     - An IR-drop split of 1.0% in a lane and 2.0% at the top adds up to 3.0%, not under 3%.
     - minor
     - The top's limit is 1.9%.
     - Sign-off IR at each level and ``scripts/checks/ir_sum.py``, which adds the two levels (lane in run
       r006, top not routed yet).
   * - R12
     - The transmit buffer is centred only by its own reset. A core reset, a receive reset or a relock leaves
       its level wherever the word stream restarts, possibly at 0 or 1, and later clock wander repeats or
       loses words with only a sticky bit set.
     - serious
     - After a core or receive reset, a lock change, an overflow or an underflow the transmit reader pauses and
       refills to half full. The interface document states what each reset does to both buffers.
     - ``test=resets`` (core reset, receive reset of lane 0) and ``test=lanes`` (relock): latency after
       re-centring within one transmit word of that before, every later bit exact, no overflow or underflow bit.
       ``test=receive``: 32 receive resets, eight on each lane, holding the port low for 3 to 19 edges, then
       ten pairs of receive resets, 24 pairs of short resets (3 to 8 edges, 2 to 13 edges apart) and six
       receive resets soon after a lock gain. It found a false underflow after a refill, a lost first word
       after short resets, a wrong lane map after the refill, words lost after the second reset of a pair
       and a refill on a stream with holes after a lock off the transmit gearbox's group, all fixed in the
       RTL. The latency after a restart takes one of two values one transmit word apart, because the refill
       level is quantized to whole words, and the bench judges each restart within one word of the last
       markers before it.
   * - R13
     - Markers checked before correction with no error tolerance lose lock on three successive markers with
       one wrong bit each, about every eight minutes per lane at a bit error ratio of 1e-4.
     - serious
     - Once locked, a marker is bad only when more than 4 of its 64 bits differ. Acquisition needs an exact
       match of 48 bits.
     - ``test=lanes``: three successive markers with one wrong bit each keep lock; ``test=errors``: marker
       codewords with marker-bit errors are corrected and bad, bad, good, bad, bad markers keep lock.
   * - R14
     - The top IR-drop analysis loads only the SRAMs and top cells, although its mesh also feeds the four lanes
       through their M6 pins, so both levels can pass while the sum exceeds 3%.
     - serious
     - The top analysis adds each lane's power from the sustained workload as a load on its M6 supply pins and
       is invalid with a lane unloaded.
     - The top's sign-off IR, in which each lane carries its own sign-off power by default, fed at the bump
       sites of ``signoff/rsfec_top.power.toml``. Run r012 read 5.64% (VDD) with the first grid (1.6 um M8
       and M9 straps every 25 um per rail): with the lanes loaded, the mesh was most of the drop and the
       delay-line macros the worst points. The grid of run r014 (1.5 um straps every 5 um per rail, M5 every
       2.7 um, M5 straps over each register file) reads 1.19% (VDD) and 1.00% (VSS) with every lane
       loaded, 1.613% summed with the lane's own drop. A first r014 run whose build folder lacked the lane's
       sign-off run loaded the lanes with nothing, which this row calls invalid, and was run again.
   * - R15
     - A core clock port on the west edge and one tree over the whole top put the tree's branch points on the
       lanes. The trial tree read 1,181 ps of mean insertion and 432 ps of skew, against 595 ps and 100 ps.
     - serious
     - The port moves near the middle of the south edge. A trunk along the south channel feeds one tree per
       fenced column, the columns are balanced at their feet, and each lane pin gets its own padded trunk.
     - Run r005: columns within 22 ps, 624.6 ps mean before hold repair. Routed (run r011), the flow's final
       report read 498.7 ps and 140.6 ps of spread, 90 ps faster than global route had estimated, and
       sign-off's port-register skew failed. The padding is now sized for that difference. Run r012 came
       out 22 ps faster than its placement estimate, and the post-route ECO stage now trims the padding on
       the extracted tree (run r013: 618.2 ps to 597.1 ps). Routed, the h2c input columns spread from 570 to
       688 ps (run r014), because some feet stand 200 um from the trunk. The ECO now takes balance buffers
       off late columns on the extracted wires: port skew 80.4 ps on 272 registers became 62.3 ps on 6, and
       the spread through the hierarchy 141.6 ps in flat timing (run r015, still over 100 ps).
   * - R16
     - The top has no register on the lane clocks, so its receive-data budget counts from the port clock,
       while the lane's view adds the lane's 350 ps of clock insertion to its hold arc. Hold repair at the top
       padded every receive bit by about 300 ps.
     - serious
     - The top's repair leaves the receive-data hold paths alone. They are judged through the hierarchy by
       flat timing, whose budgets count from the lane registers' mean arrival.
     - Sign-off of the routed top (run r011) reads -235.6 ps of hold at SS on the receive ports (528
       endpoints), listed as a 'tool:' row in ``signoff/pending`` because its port budget counts from the port
       where no register of that clock stands at the top. ``scripts/checks/flat_timing.py`` is the check that
       stands in. On run r012 it reads +33.5 ps of hold on the receive ports at SS, once it bounds the lanes'
       crossings as the lane's own constraints do. Signoff 1.6d still reads -235.7 ps on the layout of run
       r015, where flat timing reads +33.5 ps.
   * - R17
     - As raised: after a core reset the core takes one snapshot that nobody requested if an odd number of
       snapshots had been requested before.
     - minor
     - The ring node's request stages and acknowledge toggles have no core reset and follow the ring through
       it, so the core never sees a request edge from a reset and STATUS does not change with one. A core
       reset clears the node's ring-running history, and the core acts on a request edge only once that
       history has filled again, and holds a request edge unacknowledged until then, so a command accepted
       during a core reset ends in a snapshot after it. The stage that carries the snapshot pulse into the
       counters has no reset, so a pulse sent as the reset arrives still loads the snapshot registers, with
       the cleared counts. The snapshot registers have no reset and load only in a
       snapshot, so they keep the last snapshot across a core reset. The ring reads them only after a
       snapshot command accepted since the ring reset and while none is pending, and reads 0 otherwise.
     - ``tests/unit/ring_read_tb.sv`` (ring node, four counters and both reset synchronizers as in the top)
       reads a lane register in every ring cycle around 72 core resets of 1 to 24 edges, 36 with the toggle
       odd, and 24 ring resets at phases stepped through the ring period. It fails when a captured word
       changed within 2 ns before the capturing edge, when a snapshot register changes while STATUS bit 0
       is 0, or when a read differs from the last snapshot, 0 before the first after a ring reset. The ring
       node's bench (96 trials) and the top's snapshot bench (168 core resets of every kind, 95 with the
       toggle odd) count snapshot pulses against accepted commands and find none without a command, and
       STATUS set without a command in no read after a reset. In the top bench, ``check_reset_status``
       requires every lane register to read the last snapshot before each core reset (``test=resets`` and
       ``test=offsets``), and ``ring_reset_sequence`` requires CODEWORDS of every lane to read 0 after the
       ring reset of ``test=resets``.
   * - R18
     - A receive reset or a core reset reports a receive-buffer overflow again when the overflow had toggled
       the lane's pulse synchronizer an odd number of times: the reset clears the set toggle and the core
       side takes the change for a new event.
     - minor
     - The pulse synchronizer ignores its toggle from the source's first reset edge until the toggle has been
       cleared and the cleared value has reached the destination, and for three destination cycles after
       the destination's own reset (ead05d9). An event in those edges may be lost but is never made up.
     - ``test=events``: every lane's receive clock runs at 0.5 ns for 16 to 24 cycles, so its buffer
       overflows an odd number of times. One snapshot must then show the overflow and the next none. The
       first snapshot after receive resets of 5 to 15 edges, and in a second round after a core reset of
       5 edges, must show none. With the RTL of 0fbc3eb, and with only that commit's pulse synchronizer in
       the present RTL, it fails with 8 faults (every lane, both rounds), the first line reading ``BENCH
       FAIL 8 faults, the first: lane 0 reports a receive overflow after the receive reset, with none since
       the snapshot before it (status 00000022)``. It passes on the RTL of ead05d9 and with the per-lane read
       multiplexer.
