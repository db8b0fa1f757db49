rsfec specification
===================

rsfec is the receive-direction FEC datapath of a four-lane 100G active-cable retimer. Each of its four lanes
takes the bit-multiplexed RS(544,514) stream that the cable-side receiver recovers, corrects it and sends it on
towards the host at the same rate. The host-to-cable direction only passes through the block on a 544-bit
pipelined bus. The block is built on ASAP7 with a 1.0625 GHz core clock.

The code and lane rates are those of the 100GAUI-1 row in the IEEE 802.3df logic ad hoc contribution
"End-to-end FEC architecture" (section "Background", table of AUI interfaces): 106.25 Gb/s per lane,
256B/257B transcoding and RS(544,514).

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Top
     - ``rsfec_top``
     - one
   * - Lane partition, hardened once and placed four times
     - ``rsfec_lane``
     - ``u_lane0`` to ``u_lane3``

The modes are ``func`` (mission) and ``shift`` (scan shift). Ports and registers are listed in the interface
document (``doc/interface.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period
     - Domain
   * - ``core_clk``
     - 1.0625 GHz
     - 0.9411 ns
     - top and every lane, one tree through the hierarchy
   * - ``rx0_clk`` to ``rx3_clk`` (lane port ``rx_clk``)
     - 830.08 MHz, +/-100 ppm
     - 1.2045 ns
     - lane receive side, recovered from the cable
   * - ``tx0_clk`` to ``tx3_clk`` (lane port ``tx_clk``)
     - 830.08 MHz
     - 1.2045 ns
     - lane transmit side, frequency-locked to the lane's receive clock, phase unknown
   * - ``ring_clk``
     - 100 MHz
     - 10 ns
     - register ring node and its registers
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - every register, ``shift`` mode only

All clocks are asynchronous to one another. The SDC periods of the lane clocks are those at +100 ppm.

Each domain has its own active-low reset port (``core_rst_n``, ``rxN_rst_n``, ``txN_rst_n``, ``ring_rst_n``).
A reset synchronizer of two flip-flops in the domain drives the domain's registers, which use it as a
synchronous reset. The reset therefore acts and ends two edges of the domain's clock after the port changes,
so the clock must run while a reset is applied. We use plain flip-flops here because no ASAP7 scan flip-flop has
an asynchronous reset. Under ``test_mode`` the synchronizer passes the port straight through, so a value shifted
through a synchronizer register never resets a domain during shift.

Signals cross between domains only through two-flop synchronizers (levels, toggles and Gray-coded pointers)
or as elastic-buffer words that a synchronized pointer qualifies. Every crossing path is bounded at 800 ps
from the launching register's clock pin, clock latency left out, which is less than the period of either
clock. The bits of one Gray-coded pointer reach their synchronizer within 250 ps of one another at every
corner, about a quarter of the shortest period, so that two successive pointer values never overlap at the
capture edge. The Gray-coded buses are the write and read pointers of each lane's two elastic buffers.

Code and word format
--------------------

The code is RS(544,514) over GF(2^10) with the primitive polynomial x^10 + x^3 + 1 (alpha = 2), t = 15 and the
generator roots alpha^0 to alpha^29. We use the following conventions throughout the RTL, the reference model
and the testbench.

- Codeword symbol k (0 to 543) is sent k-th and is the coefficient of x^(543-k). Symbols 0 to 513 carry the
  message and 514 to 543 the parity. Bit 0 of a symbol is sent first.
- Message bit m (0 to 5139) is bit (m mod 10) of symbol m/10. The message holds twenty 257-bit transcoded
  blocks whose header bits are message bits 257k (k = 0 to 19).
- A framed word holds 16 consecutive symbols in 160 bits: symbol 16w+s of word w sits at bits [10s+9:10s].
  A codeword is 34 words, so message bit m is bit (m mod 160) of word m/160.
- Symbol k is carried on FEC lane (k mod 4). Within a framed word, FEC lane l owns symbols 4j+l (j = 0 to 3),
  40 lane bits.
- The four FEC lanes are bit-multiplexed onto the physical lane. Bit 4m+p of the serial stream is bit m of the
  FEC lane that bit position p carries. Any of the 24 orders of FEC lanes on bit positions is accepted, and the
  order is held as a lane map of 2 bits per position. Bit 0 of ``rxN_data`` and ``txN_data`` is the earliest
  bit of the word, so each 128-bit word carries 32 bits of every position.
- The positions may be skewed against one another by up to 64 bits of their own streams.

Syndromes are S_j = r(alpha^j) for j = 0 to 29. An error in symbol k has the locator X = alpha^(543-k), and the
Chien search evaluates the error locator at X^-1 = alpha^(480+k). Because the first generator root is alpha^0,
the Forney value is e_k = Omega(x) / Lambda_odd(x) at x = alpha^(480+k), where Lambda_odd holds the odd-degree
terms of the locator and Omega = Lambda S mod x^30.

The key-equation unit is the reformulated inversionless Berlekamp-Massey algorithm. It gives the locator
Lambda_0 to Lambda_15 and the high-order evaluator Omega_h, which holds the coefficients 30 to 44 of Lambda S, both
with the same scale factor. At every root x = X_k^-1 the two evaluators are related by
Omega(x) = x^30 Omega_h(x), so the Forney unit uses the equivalent e_k = x^30 Omega_h(x) / Lambda_odd(x). The unit also checks that
the locator's degree equals the register length L of the algorithm and that L is 15 or less, and marks a
failure by a zero Lambda_0, which the update never produces otherwise.

A codeword is correctable when the register length L is 15 or less, the locator's degree equals L, and the
Chien search finds exactly that many roots among the 544 positions. Otherwise it is uncorrectable. No symbol of an uncorrectable codeword is changed,
and every transcoded-block header bit of it is inverted, so that the host's decoder and PCS discard the blocks.
Parity is never regenerated, so alignment markers and the idle insertion and deletion of the end points pass
bit for bit.

Alignment markers and lock
--------------------------

Every SPACING-th codeword carries the marker group in its first 128 symbols (message bits 0 to 1279), followed
by five zero bits, so the group fills the first five 257-bit block slots. SPACING is a register (reset value
4096 codewords, even, at least 2), so that the testbench can lock within a few codewords.

Each FEC lane receives the first 320 bits of its share of the group. Its first 64 bits are the lane's marker,
the rest a fixed pad that the lane does not check. The pad is the first 256 output bits of the PRBS31 generator
x^31 + x^28 + 1 started from the state 0x2A5F0C3 + 0x1357 (l + 1).

.. list-table:: Marker of FEC lane l (lane bit order, each field LSB first)
   :header-rows: 1

   * - Lane bits
     - Content
   * - 0 to 23
     - C = 0xC16821
   * - 24 to 31
     - U_l = 0x17, 0x2B, 0x4D, 0x8E for lanes 0 to 3
   * - 32 to 55
     - ~C
   * - 56 to 63
     - ~U_l

The four lane codes differ pairwise in four bits.

Lock is acquired per bit position. Each position's stream is searched at every bit offset for an exact match
of the 48 bits C and ~C, with U_l and ~U_l forming a valid lane code. The next marker must then appear exactly
1360 x SPACING position bits later at the same offset (SPACING is even, so the offset repeats). Two markers at
that spacing lock the position. While a candidate waits for its confirmation, other markers are ignored. After
a failed confirmation the search resumes in the 32-bit word where the marker was expected. The lane is locked
when all four positions are locked with four different lane numbers and their skew is 64 bits or less. While
the lane is not locked, a locked position whose next marker is not exact hunts again from the 32-bit word
where that marker was expected. The lane lock is decided
after the four markers of the group, and a group that fails sends all four positions back to the hunt.

Once locked, each expected marker is compared on all 64 bits with the marker of the FEC lane that the lane map
gives for that position, and it is bad when more than four bits differ. Lock is lost after three bad markers
in a row on any position, and all positions then hunt again. The loss is decided within the marker-bearing
codeword that carries the third bad marker. That codeword is still decoded, and correction stops at its end. A marker with a few bit errors in an otherwise
correctable codeword therefore never costs lock. At a bit error ratio of 1e-4 a marker is bad with a
probability of about 8e-14, against 5e-3 for an exact compare of 48 bits.

A new SPACING value ends the lock in the word in which it reaches the lock's last register stage, and no
lock is gained in that word or in the next, in which the positions go back to the hunt. Until then the
markers are checked and flagged at the old spacing. The codeword in progress is decoded at the old spacing,
correction stops at its end, and all positions hunt on the new spacing. A lock that ends this way within its
own lock codeword leaves that codeword deskewed and uncorrected, and the transmitted stream returns to the
received bits within two transmit words after it, with no refill pause.

Datapath
--------

A lane carries its data north in this order.

1. **Receive elastic buffer.** Eight 128-bit entries carry the words from ``rx_clk`` into ``core_clk``, with
   Gray-coded pointers through two-flop synchronizers. The receive side writes every cycle and the core side
   reads whenever the buffer holds a word, on 78% of core cycles on average.
2. **Demultiplexer and lock.** Each word is split into the four positions' 32-bit streams, which are searched
   and checked as described above.
3. **Deskew and framing.** Per-position bit slip and word delay remove the skew. A gearbox then takes 40 bits
   of every FEC lane per output word and forms 160-bit words of 16 consecutive symbols, on 62.5% of core
   cycles on average, so a codeword arrives every 54.4 cycles. After lock the gearbox restarts at a codeword
   boundary, with the marker's first bit at bit 0 of word 0. Each word carries flags: word index 0 to 33,
   locked, marker-bearing codeword, and the lane map.
4. **Delay-line write.** Every framed word goes to the top on the ``cw_`` bus with its flags and is written into
   the lane's delay line.
5. **Syndrome unit.** 30 syndromes in Horner form, 16 symbols a cycle, with constant multipliers.
6. **Key-equation unit.** Inversionless Berlekamp-Massey, one iteration a cycle, 30 iterations. Its loop (a
   GF(2^10) multiply, add and select) is one cycle by requirement, because two cycles per iteration would
   overrun the 54-cycle codeword interval.
7. **Chien-Forney unit.** The Chien search evaluates the locator at P positions a cycle in transmission order.
   Found roots are queued in position order to one pipelined Forney unit, which writes (position, value) into
   an error list of at most 15 entries. The list is double-buffered. At the end of the pass the correctable
   decision is taken, before the readout, because the first header sits in the first word.
8. **Correction (top).** Each ``ev_`` word reads the next delay-line word, XORs the error vector into it and,
   on an uncorrectable codeword, inverts the header bits in that word. Header bits inside the marker group
   (k = 0 to 4 of a marker-bearing codeword) are left alone, so the host keeps marker lock. The result returns
   to the lane on the ``cd_`` bus with the word's flags.
9. **Transmit path.** The symbols are put back on their FEC lanes, bit-multiplexed with the word's own lane map
   and without skew, geared from 160 to 128 bits, and written into the transmit elastic buffer (eight entries,
   ``core_clk`` to ``tx_clk``, Gray pointers).

Until lock the lane forwards the received bits uncorrected through the same delay line at the same latency
within three transmit words (3.6 ns), framed with the identity lane map and all-zero error vectors. When lock
is declared, the deskew and the lane map take effect at once, in the marker-bearing codeword that completed
lock, so the transmitted stream has one discontinuity there and continues deskewed and uncorrected to the end
of that codeword. The bits dropped at the discontinuity and in the refill pause after it lie inside that
codeword and, on each FEC lane, in the last 55 bits before it. Correction starts with the next codeword and
stops at loss of lock. The codeword in which lock is lost is framed to its end, so a codeword is never cut
by it. A
receive reset in the middle of a locked codeword aborts that codeword: it is forwarded uncorrected, without
header inversion, and is not counted. A receive reset during the loss codeword aborts it like any locked
codeword in flight.

The key-equation unit and the Chien-Forney unit each hold one codeword, so that codeword n+1 is solved while
codeword n is searched and codeword n-1 is read out.

Readout pacing and the delay line
---------------------------------

Readout is paced from the write side. Each delay-line word is read exactly D + 1 core cycles after it was
written, so the readout repeats the arrival pattern and the decode latency is fixed. A D-stage shift register
in the lane carries the valid bit and the start of each locked codeword, and its output raises the ``ev_`` word.

D is set from the decode schedule, counted from the lane's ``cw_`` word 0 of a codeword.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - 34 words arrive (62.5% of cycles, with buffer and gearbox jitter)
     - at most 54
   * - Syndromes after word 33
     - 2
   * - Key equation, 30 iterations and hand-off
     - 31
   * - Chien pass at P = 16 and decision
     - 37
   * - Decision at the latest
     - 124
   * - D (7 cycles of margin)
     - 132

D may not exceed about 178, where a readout would still be reading the error list that codeword n+2 starts to
write, nor about 138, where the receive-to-transmit latency reaches 150 ns.

The delay line holds the words written in the last D + 1 cycles, 0.625 x 133 = 83 on average. Its occupancy
does not drift with the clock offset, because the readout repeats the arrival pattern. Every read is checked
against the window of 1 to 96 words by an assertion in the RTL. The upper bound leaves 12 words for a receive
buffer refill, the gearbox residue and a framing restart, and 32 words of the 128 stay unused. The top also
compares the word index stored with each word against the index of the error vector that reads it. An
occupancy outside the window or an index mismatch sets a sticky status bit.

Transmit buffer level
---------------------

The transmit clock is frequency-locked to the receive clock, so in steady state the transmit buffer only
absorbs phase and never needs a level loop. Its level must however return to the middle after every event that
breaks the word stream: a transmit reset, a core reset, a receive reset, a change of lock (the gearbox restart can
drop up to one codeword of bits), and an overflow or underflow. After each of these the reader pauses and sends
zeros, takes the synchronized write pointer, and resumes once it sees 3 words in the buffer. The reader's view
lags the writer by the two-flop synchronizer, 2 to 3 words, so the true level is then about 5 of 8. A resume
at 2 words is not enough, because the transmit gearbox can deliver its words in bursts after a lock change,
and the reader's view could then reach 0 while the buffer still holds words. Over 200 restarts at random
phase the true level stayed between 3 and 6 in the unit bench.

A restart for a lock gain is raised D + 8 cycles after the event, when the break in the stream reaches the
transmit side, so that the buffer refills once after the break and not before it. A lock start sets the
framing gearbox to phase 0 wherever its count of framed words stands, which can leave the transmit gearbox one
to three words off its group of four, and its word stream would then have two-cycle holes. A refill that
resumed just ahead of such a hole would leave the buffer about 3 of 8 full. The deskew gearbox therefore
counts the framed words past a group boundary at each lock start, and at the lock gain's restart the transmit
path drops that many of its newest chunks, which fall in the refill pause, so the buffer refills on an even
stream. A receive restart's
request is timed as described below. When a later event comes while a receive restart's request is pending,
that request moves into a one-bit delay line of D - 1 stages and is still raised at its own time, so each
receive reset recentres the buffer on its own gap. A lock gain's pending request gives way to a later
receive restart, whose request recentres the buffer after the later break. When the newest request is
raised, the requests still in the delay line are cleared, because they would restart the buffer after it, on
the words that follow the newer break. Their gaps lie ahead of that break in the stream and fall into the
pause that it starts. While a lane's transmit domain is
in reset the core keeps reading the delay line and drops the words.

A lock loss needs no timed restart. Word 33 of the loss codeword is framed with a closing flag, which travels
with it through the delay line. The transmit path sends the rest of the transmit word that holds the
codeword's last bit as zeros and marks that word as the last. The buffer then writes nothing until the reader
has sent the marked word and paused, so the whole loss codeword leaves ahead of the refill pause and no
underflow is reported.

A receive reset needs more care, because its gap in the stream can be shorter than the pause of about 30
core cycles in which the buffer accepts no word. We handle it as follows:

- At the restart the framing gearbox drops the words it holds and holds phase 0 for two input words, so the
  first framed word after the reset starts with bit 0 of the first word received after the release.
- Right after the restart the gearbox sends up to three filler words, so that the number of framed words
  is a multiple of 4. A restart in the cycle of a lock gain's restart counts the framed words after that
  restart's drop of chunks. The filler words carry a filler flag, and the transmit path drops every transmit word that holds
  filler bits. The transmit gearbox then holds no chunk from before the reset, and the first word after the
  release starts a transmit word.
- The transmit restart is raised D cycles after the receive restart, 8 earlier than for a lock gain, so that
  the reader pauses where the gap in the stream reaches it. It is also raised D - 25 cycles after the first
  framed word after the reset, and the earlier of the two is kept. The pause then ends 2 to 3 cycles before
  that word reaches the buffer, whatever the length of the reset, and after the last word received before
  the reset (see "Latency budget").

The last words received before the reset are therefore dropped, but every word from the first one after the
release is transmitted.

Latency budget
--------------

.. list-table:: Receive port to transmit port at P = 16 (plan)
   :header-rows: 1

   * - Step
     - ns
   * - Receive elastic buffer
     - 5
   * - Demultiplexer, lock, deskew, gearbox (6 cycles)
     - 5.6
   * - Rest of the codeword arrives
     - 51.2
   * - Syndrome finish (2 cycles)
     - 1.9
   * - Key equation (32 cycles)
     - 30.1
   * - Chien search pass and decision (36 cycles)
     - 33.9
   * - First error value and list expansion (3 cycles)
     - 2.8
   * - Readout, correction, return (4 cycles)
     - 3.8
   * - Transmit gearbox, synchronizer and half-full buffer
     - 9
   * - Total, against 150
     - 143.3

Each Chien position below 16 adds ceil(544/P) - 34 cycles to the pass, so P = 14 (39 cycles, 4.7 ns more) is the
lowest setting that keeps margin.

Latency is counted per bit, from the ``rxN_clk`` edge that samples it to the ``txN_clk`` edge that launches it.
The limit holds for continuous traffic. After a refill pause the reader resumes once two more words have
followed the first one, so a word waits longer only when it reaches the buffer after the pause with a gap in
the stream behind it. A receive reset could leave such a gap, but its pause keeps every word from before the
reset out:

- Its restart is timed from the first word after the release, which reaches the buffer 31 core cycles after
  the restart. The buffer takes no word for the first 28 to 29 of them, so it accepts words again 2 to 3
  cycles ahead of that word.
- The last word received before a reset of 3 edges, the shortest, is 4 receive words (4.8 ns) ahead of the
  first word after the release at the receive port. The core side's sampling shortens that spacing by less
  than a cycle, so the word reaches the buffer more than 4 cycles ahead and is dropped in the pause.

The same holds when a second receive reset follows within about 100 ns, because the newest restart is the
last. A lock change, a core reset and a transmit reset leave no gap behind the first words after their
pause. The latency of the words around a receive reset has not been measured in simulation on the present
RTL. The bench measures the marker latency below.

The bench measures the latency on the first marker bit of each position. ``test=workload`` (+100 ppm) prints
146.72 ns and ``test=slow`` (-100 ppm) 146.75 ns, the highest of each run (top bench on ``acf977f``). That is
3.4 ns over the plan, which was not broken down by step, and it leaves 3.3 ns of margin against 150 ns, about
three core cycles. The figure rose by one transmit word when the lock gain's realignment came in, because the
lower figure came from a lock that had left the transmit gearbox off its group.

Top level
---------

The top holds the four lanes, the twelve delay-line macros (three ``fakeregfile_128x64`` per lane behind
``rsfec_delay_ram``, 192 bits by 128 words: 160 data bits, 16 flag bits and 16 unused), the correction logic, the
per-lane error counters with the register-ring node, and the host-to-cable bus ``h2c_in`` to ``h2c_out``
through two ``core_clk`` register stages.

The counters (codewords, corrected codewords, uncorrectable codewords, corrected symbols) are 32 bits wide and
saturate. A snapshot command from the ring copies them into snapshot registers and clears them in the same
core cycle, keeping that cycle's increment, so an increment is never torn or lost and consecutive snapshots add
up to the traffic. Configuration written from the ring reaches the core domain through a request-acknowledge
handshake.

The lane-to-top buses are registered on both sides and each is timed within one core period.

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Width
     - Purpose
   * - ``cw_``
     - lane to top
     - 160 + 16 flags
     - framed words into the delay line
   * - ``ev_``
     - lane to top
     - 160 + 7
     - readout request, error vector, word index, header inversion
   * - ``cd_``
     - top to lane
     - 160 + 16 flags
     - corrected words
   * - ``cfg_``, ``sts_``
     - both
     - 13 and 15
     - marker spacing, lock status, codeword events, faults

Floorplan
---------

The outline is about 2.5:1 with the long sides on the SerDes edges, receive south and transmit north. The four
lanes stand in one row, each partition spanning the die height, so that its receive pins face the south edge
and its transmit pins the north edge. Inside a lane the data flows north: receive buffer and lock at the
south, syndrome and key equation in the middle, Chien-Forney and transmit path at the north.

From west to east each lane column holds the partition, a channel with that lane's correction logic, error
counters and ``cfg_spacing`` register stage, the stack of three delay-line macros with their pins facing that
channel, and a channel with a quarter of the host-to-cable bus and its two register stages. Channels are at
most 12 um wide. A 12 um channel along the south edge carries the east-west top nets (the core clock trunk,
resets, scan, configuration and the ring's counter reads), because the top routes only up to M7, which runs
north-south, while the partitions own M1 to M6. The counters stand beside their lane's status pins, so that
status events stay inside the column (on the layout of run r015, with the counters in the west strip, a lane 3
fault pulse missed setup by 27.8 ps). The ring node sits in a strip along the west edge, beside the ring,
reset and test pins and the top's own scan chain ports, except for its output data registers and the read
multiplexer in front of them. Those stand in a small fence in the south channel halfway between the first
and the last correction channel, so that no lane's snapshot word crosses more than about 220 um of channel
to reach them (from the west strip, lane 3's words missed the 800 ps crossing bound by 36.5 ps in run r019). Each lane's chain ports lie on the south edge straight
below the lane's scan pins, because a lane's view already gives about 630 ps from its clock pin to
``scan_out`` at SS, and the wire from the west edge to lane 3 added 450 ps more.

Sizes
-----

The first synthesis (run r001) gave 79,016 cells and 14,888 um2 of cell area for a lane at P = 16, and 15,206
cells for the top's own logic. The lane is therefore planned at 79,000 cells, not at the 62,000 of the unit
estimate, and P stays at 16 because no setting from 12 to 16 changes the count by more than 1.5% while P = 14
and below exceed the 150 ns latency budget (run r001).

The lane's outline follows from its cell area, and the top's from the lane. The floorplan stage takes the
lane's mapped cell area as the flow reads it, adds the scan swap of every flop (an SDFH is 0.073 um2 larger
than its DFFHQN), allows 8% for repair and the clock tree and 0.4% for tap cells, and divides by the
utilization of 52% to get the core area A. The lane spans the die height, so its height h follows from the
outline. With a fixed width of 141.66 um for the channels, macros and margins of the four columns and the
west strip, and a fixed height of 18.36 um for the south channel and margins, the aspect of 2.5 gives
2.5 (h + 18.36) = 4 A / h + 141.66. The height is rounded up to 2.16 um (rows and M4 tracks), so that the
lane spans the top's rows. The width goes to the nearest 1.728 um (sites, M3 and M7 tracks), so that the
lane's pins fall on the top's tracks. One width step is 1.5% of the area, and rounding up took the lane of
``acf977f`` one step over the die goal of 26,300 um2. The nearest step holds its estimated placed area at
52.4% of the core.

.. list-table:: Lane outline from the cell area (floorplan stage on ``acf977f``, run r036)
   :header-rows: 1

   * - Quantity
     - Value
   * - Mapped cell area
     - 11,407 um2
   * - Scan swap
     - 796 um2 (10,921 flops)
   * - Core area A
     - 25,454 um2
   * - Core height from the outline equation
     - 221.9 um
   * - Die width at A over the rounded core height
     - 116.571 um
   * - Lane die
     - 115.776 x 224.640 um (26,008 um2)

The top's column pitch is the lane's width plus the correction channel (11.880 um), the macro (8.360 um)
and at least 9.720 um for the h2c channel, rounded up to 1.728 um: 146.880 um. Four columns, the west strip
and the core margins give the width, and the lane's height with the south channel and the margins gives
the height, each rounded up to its grid.

.. list-table:: Outline of the rebuild
   :header-rows: 1

   * - Item
     - Size (um)
   * - Lane die
     - 115.776 x 224.640
   * - Top die
     - 601.344 x 241.920 (2.49:1)
   * - West strip
     - 11.016
   * - South channel
     - 11.880
   * - Correction channels
     - 11.880
   * - Host-to-cable channels
     - 10.864 (11.512 east of lane 3)

The west strip holds the ring node, the top's reset synchronizers and the clock multiplexers. Its width is
set by routing rather than area: at 9.288 um (run r003) its vertical nets overflowed onto lane 0 at global
route, so it takes 11.016 um, the widest below the channel limit that keeps lane 0 on the 1.728 um grid.
The channel widths do not depend on the lane's height, so they are those of runs r009 to r015.

The die areas are goals of the sign-off limits. The table gives the margins of the rebuild's outline, and
the figures of the old layouts beside them (runs r010 and r015, neither signed off).

.. list-table:: Sizes and margins
   :header-rows: 1

   * - Item
     - Plan or limit
     - Rebuild
     - Margin
     - Old layouts
   * - Lane die area
     - at most 26,300 um2
     - 26,008 um2
     - 292 um2 (1.1%)
     - 25,758 um2 (r010)
   * - Top die area
     - at most 147,000 um2
     - 145,477 um2
     - 1,523 um2 (1.0%)
     - 144,178 um2 (r015)
   * - Top aspect ratio
     - about 2.5:1
     - 2.49:1
     -
     - 2.51:1 (r015)
   * - Widest channel (correction and south)
     - at most 12 um
     - 11.880 um
     - 0.120 um
     - 11.880 um (r015)
   * - West strip
     - at most 12 um
     - 11.016 um
     - 0.984 um
     - 11.016 um (r015)
   * - Lane cells after synthesis
     - 79,000 planned
     - to be read from the rebuild's run
     -
     - 78,324 (r010)
   * - Lane utilization after routing
     - 52% +/- 4
     - to be read from the rebuild's run
     -
     - 53.7% (r010)

The old channel widths are those that the floorplan check read from the routed top (10 channels, run
r015).

Clock trees
-----------

The core clock enters near the middle of the south edge, below the correction channel of lane 1, and its
multiplexer sits beside the port in the south channel. Every core register sees 595 ps of insertion delay
from the top's ``core_clk`` port, within 100 ps of skew through the hierarchy. We split the 595 ps between
the levels as follows:

- Inside a lane the core tree is built to a mean of 400 ps from the lane's ``core_clk`` pin.
- At the top, a trunk of buffers every 100 um runs east and west along the south channel. Each of the nine
  fenced columns (the west strip, and a correction and an h2c column for each lane) has a foot buffer on the
  trunk and its own tree above it, so that no tree buffer lands on a lane. An h2c column has two feet, one
  for its first stage at the north end and one for its second stage at the south end, because the tree
  builder clones the root driver of a net whose sinks form two groups 150 um apart and leaves the far group
  without a tree. The roots are balanced at their feet, and the whole is padded at the root to a mean of
  595 ps. The ring clock has two roots for the same reason, one at its multiplexer for the west strip and
  one at the end of a short trunk for the ring read fence.
- The lane trunks and the macro clock buffers are built before the padding is set, since both load the
  trees it is measured on (in run r019 the mean rose 27 ps after a padding that had been set without them).
- The delay-line macros are on their column's tree, not on a separate macro tree. Each macro has a clock
  buffer of its own beside its clock pins, fed from the column's root net, so that its clock arrives with the
  leaves of the column and with a sharp edge. The macro needs 50 ps of hold on its write data, which leaves a
  register of the same column about 50 ps after its clock, while its read data has a whole cycle.
- Each lane's ``core_clk`` pin is fed by its own trunk of buffers from the port, padded at the pin to 595 ps
  less the lane's measured mean arrival. The top tree is therefore built for the lanes' own measured
  insertion, which it reads from the lane's clock report.
- The padding is sized on estimated wires, which the routed tree beats by about 22 ps (run r012). After
  routing, the ECO stage measures the mean on extracted wires and takes padding buffers off at the root
  until it lies within 10 ps of 595 ps. It also gives a leaf buffer of its own to registers that lie more
  than 40 um from their leaf buffer, which the tree builder left on a few leaves of the h2c output columns.
- A trim stage follows the ECO. It first reads the columns' mean arrivals on the ECO's routed and extracted
  wires and takes balance buffers off the late ones, because the ECO's own balance reads them before its
  re-route (run r039: lane 0's h2c input column 22.4 ps after the mean there, 55.1 ps after on the routed
  wires). On the extracted wires it then takes hold buffers off paths below 30 ps of setup
  where func and shift hold keep 25 ps, and a register still short of setup gets up to three BUFx4 on its
  clock pin where its launched paths and its inputs have the room (run r036: the snapshot register of lane
  3's counters and one h2c stage register). It then routes the signal nets again and keeps the wires of
  every clock net whose pins did not change, because routing them again moved the scan clock's mean 27 ps
  against the h2c column of lane 0 at FF in run r036.

The lane clocks stay inside their partition. They are built to 340 ps inside the lane, so that with about 10
ps of top wiring from the port they reach 350 ps of insertion from the top port. This is a target rather than
a ceiling, because the SerDes times the interface at its pin against that latency. Their skew stays within 80
ps. The tree builder aims higher on its estimated wires (348 ps for ``rx_clk``, 366 ps for ``tx_clk``), by
what the routed lane of run r010 lost against its estimate. The ring and scan clocks are slow (10 ns) and need
only a balanced tree within 300 ps of skew. The ring tree is still padded to the core's 595 ps, because in
shift mode both run on ``scan_clk``, and with its natural 105 ps the ring-to-core crossings missed hold by 710
ps there.

The insertion budget and what the routed trees give against it are below, at SS, through the hierarchy
from the top's ports as flat timing measures it on the top and lane of runs r028 and r029. The means built inside
the lane are those of the lane's sign-off runs r025, r028 and r029. Neither run signs its level off. The core
clock's mean is held within 5% of its target. The lane clocks have no such band: flat timing counts the receive
and transmit port budgets from 350 ps after the clock port, so a lane tree's distance from 350 ps is taken
from the port slack.

.. list-table:: Clock insertion budget (ps, SS)
   :header-rows: 1

   * - Clock
     - Target from the port
     - Inside the lane
     - Skew limit
     - Mean, skew through the hierarchy
     - Margin
   * - ``core_clk``
     - 595
     - 400 (391.1 built)
     - 100
     - 586.2, 160.3
     - mean 8.8 early, skew 60.3 over
   * - ``rxN_clk``
     - 350
     - 340 (361.0 built)
     - 80
     - 365.0 to 366.2, 20.3
     - mean 16.2 late at most, skew 59.7 under
   * - ``txN_clk``
     - 350
     - 340 (362.5 built)
     - 80
     - 363.9 to 364.5, 10.5
     - mean 14.5 late at most, skew 69.5 under
   * - ``ring_clk``
     - 595
     -
     - 300
     - 573.0, 109.3
     - mean 22.0 early, skew 190.7 under
   * - ``scan_clk``
     -
     - (456.5 mean built)
     - 300
     - 776.9, 329.2
     - skew 29.2 over

Through the hierarchy the core sinks arrive between 484.3 and 644.6 ps (runs r028 and r029). The earliest are the
delay-line macros' clock pins, which the top clocks early for their write-data hold, and the top's own
registers lie within 554.8 to 644.6 ps. Inside the
lane the receive and transmit trees now come out about 21 ps above their 340 ps target (run r025), where
the transmit tree of run r010 fell short of it.

Power
-----

Lanes have their grid on M1, M2, M5 and M6 with supply pins on M6. The top adds M7 straps and an M8 and M9
mesh, fed at the bump sites of the package, on a 50 um pitch per rail over the die. The mesh straps are 1.5 um
wide and 1.0 um apart, so each rail has a strap every 5 um on both layers. A bump pad is 16 um across and is
centred on an M9 strap of its rail, with two more of its rail's straps under it. The VSS columns lie 12.5 um
east of the VDD columns and the VSS rows 25 um above the VDD rows. The IR analysis feeds each strap of the
pad's rail every 2 um under each pad (``signoff/rsfec_top.power.toml``, written by
``scripts/bump_sources.tcl``). Static IR drop is limited to 1.0% in a lane and 1.9% at the top, so that the
sum stays under 3%. The top's analysis counts 3 mW for each delay-line macro and each lane's own power from
the sustained workload as a load on the lane's M6 supply pins, because the top mesh also carries the lanes'
current. A top analysis in which a lane carries no load is invalid.

.. list-table:: IR split (% of the 0.7 V supply, static, runs r028 and r029 and their own checks, not signed off)
   :header-rows: 1

   * - Rail
     - Lane, limit 1.0
     - Top, limit 1.9
     - Sum, under 3
     - Margin
   * - VDD
     - 0.364
     - 1.193
     - 1.557
     - 1.443
   * - VSS
     - 0.354
     - 1.066
     - 1.420
     - 1.580

The top's drop rests on the register files' power, which their typical-only Liberty and the 3 mW load
give, so it is an estimate. Its worst VDD point is a register file of lane 1 (runs r028 and r029).

Test
----

Every register is a scan register. Chains stay inside one clock domain and one level, hold at most about
1,000 registers, and never end on a synchronizer's first stage. Lockup latches are used only where a chain
must change domain. Clock gates are ICG cells with their test enable on ``scan_en``. In ``shift`` mode
``test_mode`` selects ``scan_clk`` at every clock root and ``scan_en`` is 1. Chains are flushed in simulation
by a project script.

Verification
------------

The reference model (``model/``) is bit-exact for one lane and writes the test cases that the testbench reads
(``tests/cases/``). The self-checking top-level testbench drives all four lanes from those cases and checks
every transmitted bit. Its runs include a sustained workload at +100 ppm that reports the delivered rate and
latency, a run at -100 ppm, each reset alone in mid-traffic with an access right after release, non-rotational
lane orders with bit skew, lock loss and relock, every error class (up to 15 symbols, 16 and more, bursts,
first and last symbol, parity only, marker-bearing codewords), counter snapshots that meet increments, and the
host-to-cable bus. After its closing break the run with every error class relocks and writes SPACING in
mid-traffic, lowered and raised on locked lanes in mid-codeword and at the start of a codeword, and at moments
swept across a lock gain on hunting lanes, among uncorrectable codewords whose header bits must follow the
markers.

Known limitations
-----------------

The points below are design decisions that a reader of the RTL may take for omissions. For each we give the
argument that it is safe and what stays open.

**Receive reset with a non-identity lane map or skew.** Before commit ``9b7fda8`` the bench found a lane with
a non-identity map sending words framed under its map with the identity map after a receive reset, and losing
the first word after a short reset. The restart now undoes every piece of the lock in the front end, and the
transmit side takes the break as a word boundary:

- The deskew gearbox returns slip, word delay, lane order and lane map to identity at the restart, and the
  words it frames from then on carry the identity map in their flags. A word framed earlier keeps the map in
  its own flags, and the transmit multiplexer uses each word's own map, so no word is sent with another word's
  map.
- The words that the slip and word-delay registers still hold (at most two receive words of each position) are
  dropped, because phase 0 is held for the first two input words after the restart. The first framed word
  therefore starts with bit 0 of the first word received after the release.
- Up to three filler words bring the count of framed words to a multiple of four, so the transmit gearbox
  holds no chunk from before the reset when the first new word arrives. The transmit restart is raised D
  cycles after the receive restart and D - 25 cycles after the first new framed word, whichever is earlier, so
  the fillers fall into the buffer's pause and the first new word does not.

Skew does not enter the argument, because every deskew setting is back at identity before the first new word
is framed, and until relock the lane forwards the raw stream, skew included, as it does before any lock. The
bench covers it with 32 receive resets, eight on each lane (``test=receive``, lanes 1 to 3 with rotated
orders and skews up to 64 bits), 16 of them holding the port low for 5 to 19 receive edges and 16 for 3 to
5, and with receive and core resets ahead of markers on the four non-rotational orders, in episodes that put
each position's marker at every bit offset (``test=offsets``). ``test=receive`` then places ten pairs of
receive resets, the second falling 5 to 123 core cycles after the first release, and six receive resets 12
to 131 core cycles after a lock gain. It ends with 24 pairs of short receive resets, six on each lane, whose
port is low for 3 to 8 receive edges each time and high for 2 to 13 receive edges between them.
``test=restart`` places a second receive reset at each receive word from 72 to 157 of a lock codeword, in 104
trials whose first reset fixes the lock offset at 1 to 3, so that the second restart meets the lock gain's
realign cycle on two lanes. Open: the last receive words before the reset are lost, as the interface states,
and a receive reset within D + 8 cycles of a lock gain gives a single transmit restart, at the reset, so the
end of the lock codeword is lost with the words before the reset.

**Ring requests across a core reset.** The ring node's request stages and acknowledge toggles have no core
reset, so a core reset alone never shows in STATUS. A core reset clears the node's ring-running history, and
the core acts on a request edge only once that history has filled again, 6 to 7 core cycles after release.
Until then a request edge is held unacknowledged, so a command accepted during the reset stays shown in
STATUS until its snapshot or load is done. Only while the ring itself is in reset, which a second
synchronizer of the ring-running level without a core reset tells, does the core follow the request edges
without acting on them. The snapshot registers have no reset and load only in a snapshot. The stage that
carries the snapshot pulse into each lane's counters has no reset either, because the node's reset
synchronizer and the lane's own can enter reset a cycle apart, and a pulse that the node sent would otherwise
be lost after its acknowledgement. Open: after a core reset the core loads SPACING once without waiting for a
request edge, 6 to 7 core cycles after release. A SPACING write accepted at the ring edge just before that
load can reach the core torn, and the torn value stays for three or four core cycles, until the write's own
request loads SPACING again. The lanes' registered copies follow one cycle later.

**Chien root queue without an overflow flag.** The queue has 16 entries and takes one entry for each search
cycle that finds roots. A pass evaluates a locator of degree at most 15 with a nonzero Lambda_0 at 544
distinct field elements (a zero Lambda_0 or a skipped codeword turns detection off), so it finds at most 15
roots and pushes at most 15 entries. Key-equation starts are at least 34 cycles apart, because a codeword is
34 words and words come at most one a cycle. A skip start (an aborted codeword) is held until 40 cycles after
the last start, and the abort ends lock, so the next codeword is far behind it. A pass therefore pushes all
its entries before the next pass pushes its first. The head sends one root a cycle and loads the next entry in
the cycle its last root leaves, while a pass pushes at most one entry a cycle, so while a pass's roots drain
the queue holds no more than the 14 entries that were behind its head, and afterwards no more than the 15 of
the next pass. Its roots are gone within 15 cycles, long before the pass after next starts. The queue never
holds more than 15 entries. Open: no flag or assertion watches it, and the bench's codewords come about 54
cycles apart, so the 34-cycle case rests on this argument alone. A change to the framing rate or to the skip
spacing has to repeat it.

**Transmit gearbox without an overflow flag.** The gearbox queue has 16 chunk slots. Each corrected word adds
five chunks, and the gearbox sends four whenever it holds four, so its fill grows by one chunk in a cycle with
a word and falls by four in a cycle without one, and it holds at most three chunks before a run of words. The
corrected words repeat the framing pattern D + 1 cycles later, because the readout is paced from the write
side. The framing gearbox makes no output word from every fifth input word, so it sends at most four words in
a row. After a restart its filler words (three at most) can be followed at once by such a run, because the
first two input words after the restart make no output. At most seven words come in a row, and the fill stays
at or below 10 chunks. Open: as for the root queue, nothing reports an overflow, and the argument depends on
the framing pattern.

**Key-equation registers without reset.** Only the control of the key-equation unit is reset (running,
iteration, ``kes_valid``, ``kes_skip``). Its 46 delta and theta elements, the discrepancy and gamma multiples,
the order and the update select are all loaded by every start and change only while a pass runs. ``kes_valid``
rises only at the 30th iteration after a start, when every one of them holds that codeword's values, and the
Chien-Forney unit takes the locator and evaluator only on ``kes_valid``. Whatever these registers hold after a
reset or a scan shift never reaches a decision. Leaving the reset out keeps a gate off the one-cycle iteration
loop, whose theta registers are the lane's setup-critical endpoints (run r010). The four-state reset check
(``scripts/xprop.sh``), which starts every register at X and requires every lane-boundary control to be known
at each core edge after release, passed on the working tree of commit ``ead05d9`` while these notes were
written (not a numbered run), and the lane's gate-level runs from random starts pass (run r010). Open: a start
while a pass runs restarts it and loses that codeword. The start spacing above excludes it, which is why the
mutant that ignores such a start survives (lane 102, top 93).
