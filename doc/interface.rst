rsfec interface
===============

This document gives what is seen at the ports and registers of ``rsfec_top`` and ``rsfec_lane``. Conventions
for codewords, words and FEC lanes are those of the specification (``doc/specification.rst``, sections
"Code and word format" and "Alignment markers and lock").

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south, middle
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, middle
     - core reset, active low
   * - ``rxN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - south, below lane N
     - recovered receive clock, 830.08 MHz +/-100 ppm
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - south, below lane N
     - receive-domain reset of lane N
   * - ``rxN_data``
     - in
     - 128
     - ``rxN_clk``
     - south, below lane N
     - received bits, bit 0 earliest, one word every cycle
   * - ``txN_clk``
     - in
     - 1
     -
     - north, above lane N
     - transmit clock, frequency-locked to ``rxN_clk``
   * - ``txN_rst_n``
     - in
     - 1
     - async
     - north, above lane N
     - transmit-domain reset of lane N
   * - ``txN_data``
     - out
     - 128
     - ``txN_clk``
     - north, above lane N
     - corrected bits, bit 0 earliest, one word every cycle
   * - ``h2c_in``
     - in
     - 544
     - ``core_clk``
     - north
     - host-to-cable bus
   * - ``h2c_out``
     - out
     - 544
     - ``core_clk``
     - south
     - ``h2c_in`` two core cycles later
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ``ring_clk``
     - west
     - frame from the upstream node
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - ``ring_clk``
     - west
     - frame address and data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 1, 16, 32
     - ``ring_clk``
     - west
     - frame to the downstream node
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - scan enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects ``scan_clk`` at every clock root and bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80 each
     - ``scan_clk``
     - west
     - chains: bits 15 to 0 of the top, bits 16+16N to 31+16N of lane N

Lane ports
----------

All buses except ``rx_data`` and ``tx_data`` are in the ``core_clk`` domain and are registered on both sides of
the lane boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rx_clk``, ``tx_clk``, ``scan_clk``
     - in
     - 1 each
     - clocks
   * - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``
     - in
     - 1 each
     - domain resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains
   * - ``rx_data``
     - in
     - 128
     - received bits (``rx_clk``)
   * - ``tx_data``
     - out
     - 128
     - transmitted bits (``tx_clk``)
   * - ``cw_valid``, ``cw_data``, ``cw_flags``
     - out
     - 1, 160, 18
     - framed word for the delay line
   * - ``ev_valid``, ``ev_data``, ``ev_index``, ``ev_invert``
     - out
     - 1, 160, 6, 1
     - readout request with its error vector, word index and header inversion
   * - ``cd_valid``, ``cd_data``, ``cd_flags``
     - in
     - 1, 160, 18
     - corrected word with the flags it was written with
   * - ``cfg_spacing``
     - in
     - 13
     - marker spacing in codewords. A locked lane loses lock when a new value reaches its lock
   * - ``sts_locked``
     - out
     - 1
     - alignment lock
   * - ``sts_event``, ``sts_uncorrectable``, ``sts_symbols``
     - out
     - 1, 1, 4
     - one pulse per decoded codeword, with its outcome and corrected symbol count
   * - ``sts_fault``
     - out
     - 8
     - one-cycle fault pulses (table below)

.. list-table:: Word flags (``cw_flags``, ``cd_flags``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17
     - filler
     - the word carries no stream bits (sent by the gearbox after a restart), and the transmit path drops
       every transmit word that holds its bits
   * - 16
     - closing
     - word 33 of a codeword framed under a lock that has ended, after which the transmit buffer pauses
   * - 15:8
     - lane map
     - FEC lane carried by bit position p at bits [2p+1:2p] (identity before lock)
   * - 7
     - marker
     - the word belongs to a marker-bearing codeword
   * - 6
     - locked
     - the word was framed under lock and belongs to a decoded codeword
   * - 5:0
     - index
     - word of the codeword, 0 to 33

.. list-table:: Lane fault pulses (``sts_fault``)
   :header-rows: 1

   * - Bit
     - Fault
   * - 0
     - receive buffer overflow
   * - 1
     - receive buffer underflow (a read of an empty buffer)
   * - 2
     - transmit buffer overflow
   * - 3
     - transmit buffer underflow
   * - 4
     - alignment lock lost
   * - 5
     - schedule fault: a codeword's readout started before its decision
   * - 6
     - transmit buffer refilled to half full, after every restart (the one after a core reset included)
   * - 7
     - reserved, 0

Register ring
-------------

The ring node passes every frame downstream one ``ring_clk`` cycle after it arrives. A frame with
``ring_in_valid`` = 1, ``ring_in_ack`` = 0 and ``ring_in_addr[15:8]`` = 0x40 is served by this node: it leaves with
``ack`` = 1 and, for a read (``write`` = 0), with the register's value in ``data``. A write changes the register
and leaves the data unchanged. Frames for other nodes, and frames already acknowledged, pass unchanged.
In a cycle with ``valid`` at 0 the other ``ring_out`` fields are forwarded unchanged. Addresses in the node's
window that hold no register read 0 and ignore writes.

.. list-table:: Registers (``ring_in_addr[7:0]``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x52534643
     - block identifier
   * - 0x01
     - CONTROL
     - WO
     - 0
     - bit 0: write 1 to take a snapshot of every lane's counters and status (dropped while one is in
       progress). Reads 0.
   * - 0x02
     - STATUS
     - RO
     - 0
     - bit 0: snapshot in progress, bit 1: configuration transfer in progress
   * - 0x03
     - SPACING
     - RW
     - 4096
     - bits 12:0: marker spacing in codewords, even and at least 2; a write starts its transfer to the core
       (dropped while a transfer is in progress). Bits 31:13 read 0 and ignore writes.
   * - 0x10 + 8N
     - CODEWORDS
     - RO
     - 0
     - lane N decoded codewords in the last snapshot interval
   * - 0x11 + 8N
     - CORRECTED
     - RO
     - 0
     - lane N codewords with at least one corrected symbol
   * - 0x12 + 8N
     - UNCORRECTABLE
     - RO
     - 0
     - lane N uncorrectable codewords
   * - 0x13 + 8N
     - SYMBOLS
     - RO
     - 0
     - lane N corrected symbols
   * - 0x14 + 8N
     - LANE_STATUS
     - RO
     - 0
     - bit 0: locked at the snapshot, bits 8:1: lane faults (``sts_fault``) seen in the interval, bit 9: delay-line
       overflow, bit 10: delay-line underflow, bit 11: word index mismatch at readout

The counters are 32 bits wide and saturate at all ones. A snapshot register has no reset and changes only
while a snapshot is in progress. The ring reads it only when STATUS bit 0 is 0 and a snapshot command has
been accepted since the last ring reset, and returns 0 otherwise, so a read never sees a value in transition.

Resets
------

A domain's reset ends at the second rising edge of the domain's clock after its port rises. Logic in reset
accepts no transfer. The first transfer at the next edge is accepted.

Each reset port is held low for at least three cycles of its domain's clock. A shorter pulse on
``core_rst_n`` may reset a lane and not its correction channel, which then pairs every later readout with
the wrong delay-line word until the next full core reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the core registers of the top and the lanes: lock, framing, decoders, delay-line pointers,
       live counters, status bits and the core copy of SPACING, which returns to the ring value by itself
       6 to 7 core cycles after release, with no new write. The snapshot registers and the ring node's
       request and acknowledge stages have no core reset, so the lane registers keep reading the last
       snapshot. A snapshot command or SPACING write accepted during the reset is carried out 6 to 7 core
       cycles after release, and STATUS shows it in progress until then. Receive words keep being written by the
       receive side and are discarded. After release the core reads from the current write position. The
       transmit readers see the core restart and pause, then refill to half full. ``h2c_out`` keeps following
       ``h2c_in`` (no reset). The only lane fault it reports is the refill (bit 6).
   * - ``rxN_rst_n``
     - Clears lane N's receive buffer write side. Words presented while in reset are not written. The core side
       restarts at the write pointer after release, lane N loses lock (a locked codeword in flight is aborted
       and forwarded uncorrected), hunts, relocks, and its transmit buffer refills to half full. Up to the
       last 28 words received before the port falls may be dropped with the refill, and so is every word
       received from then until the release. Every word from the first one after the release is transmitted
       unchanged, the first starting a transmit word. The reset reports lock lost (bit 4) if the lane was
       locked and the refill (bit 6), and no other lane fault. A second receive reset soon after the release
       gets a transmit restart of its own, so all of this holds for each of the two, the words between them
       counting as words received before the second reset.
   * - ``txN_rst_n``
     - Clears lane N's transmit buffer read side and drives ``txN_data`` to 0. The core keeps reading the delay
       line at the same pace and drops the words. After release the buffer refills to half full and the
       latency is that before the reset within one transmit word (1.2 ns), because the refill level is
       quantized to whole words at a phase that differs from one refill to the next. The reset reports the
       refill (bit 6) and may report a transmit overflow (bit 2).
   * - ``ring_rst_n``
     - Clears the ring node, its handshakes and its SPACING register (to 4096). Frames presented while in reset
       are dropped. Traffic is not disturbed: the core keeps its counters and the marker spacing it last
       received. A snapshot in progress may or may not be taken. The lane registers read 0 until a snapshot
       command accepted after the reset has completed, and then the snapshot registers. A SPACING write after
       the reset transfers the new value to the core. Until then SPACING reads 4096 while the lanes keep the
       earlier value. No lane fault is reported.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Snapshot and a counter increment in the same core cycle
     - The increment goes into the snapshot. The live counter restarts at 0, so nothing is counted twice or lost.
   * - Snapshot and a fault pulse in the same core cycle
     - The fault goes into the snapshot's LANE_STATUS.
   * - A snapshot command while a snapshot is in progress
     - The command is dropped. STATUS bit 0 tells when a new one is accepted.
   * - SPACING write in mid-traffic
     - The core takes the new value a few core cycles later. A locked lane whose spacing changes, from A
       to B, loses lock when the new value reaches its lock. The codeword in progress is still framed and
       decoded at spacing A, and the lane locks on B within 3B + 1 codewords of the write. A marker group
       of A still on its way to the lock when the new value arrives can take a candidate whose confirmation
       fails B codewords later, while the first group of B is ignored, so the lock can come two periods of
       B after that failure.
   * - SPACING write while a lane hunts, from spacing A to spacing B
     - The lane hunts again on B and locks within 3B + 1 codewords of the write, for the reason of the row
       above. A lane that confirms a marker group on A before the new value reaches its lock may still lock
       on it, and loses that lock when the value arrives. Its lock codeword then leaves deskewed and
       uncorrected, and up to two transmit words after it match neither that codeword nor the received bits.
   * - SPACING write while a transfer is in progress
     - The write is dropped and SPACING keeps its value. STATUS bit 1 tells when a new write is accepted.
   * - Snapshot command or SPACING write during a core reset or in the first cycles after it
     - STATUS is not changed by the reset itself. A command or write accepted while ``core_rst_n`` is low,
       or in the first 6 to 7 core cycles after it rises, is held until then: its STATUS bit reads 1 until
       the core has taken the snapshot or loaded SPACING, and a new command or write is dropped until it
       reads 0. Such a snapshot holds what was counted since the release. A snapshot whose request reaches
       the core as the reset arrives is taken at the reset and reads the cleared counters. The
       specification ("Known limitations") gives a write that meets the load of SPACING after the release.
   * - Ring read of a snapshot register while a snapshot is in progress
     - Returns 0. The registers read their values again once STATUS bit 0 is 0.
   * - Delay-line write and read of the same entry
     - Cannot occur: the readout trails the write by D + 1 cycles, and an occupancy outside the window sets a
       status bit.
