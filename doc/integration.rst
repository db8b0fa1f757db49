rsfec integration notes
=======================

rsfec goes into the chip as one hard macro, ``rsfec_top``, which holds four placements of the hardened lane
``rsfec_lane`` and twelve ``fakeregfile_128x64`` register files. The lane's views go with it, because the
chip's flat timing and its own checks need them. These notes give what the chip needs to place, connect,
time and test the block.

Both levels were rebuilt from synthesis, with flops kept unmerged for the rtl check from commit ``ead05d9``
on. Release 1.0 is commit ``e58f3ae``: run r029 ran ``make signoff`` and ``make handoff`` from a clean
checkout of it, rebuilt both levels from synthesis and repeated the lane of run r024 (``723f29a``) and the
top of run r028 (``82d1add``, run r026's layout up to detailed routing with a new post-route ECO, built on
that lane's views) exactly, with the same final DEFs. Its sign-off runs and own checks gave the figures of
runs r025, r028 and r029 again. Neither level is signed off: both sign-off runs say OPEN. The open items are
listed under "Known limitations". We keep two kinds of figures apart:

- Tables included from ``doc/generated`` are written by ``make doc-tables`` from the final databases,
  sign-off runs and own checks of the layouts after the release, the lane of run r042 and the top of run
  r043, both built from ``713bce1`` on the RTL of ``dc9154e``, and name those runs. The text around them
  describes release 1.0.
- Figures in the text come from the release's layouts and name the run that measured them: runs r028 and r029
  where both did, r024 or r025 where only the lane's first runs did. Where a quantity was not measured
  again on these layouts, the text keeps the figure of an old layout with its run and says so.

Views
-----

``make handoff`` runs after ``make signoff`` and collects the views of both levels in ``build/handoff``,
with a manifest that gives each file's md5, bytes, run, content and source, the commit and whether the tree
was clean. Nothing in ``build/handoff`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files (per level)
     - Source
   * - Layout
     - ``LEVEL.gds``, ``LEVEL.def``
     - final stage; the top's GDS holds the lane's GDS
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the routed database
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one OpenROAD session a corner, func constraints without port drivers, then
       given the derated setup and hold of each input and the earliest clock-to-output of each output
       (``scripts/patch_view.py``)
   * - Netlists
     - ``LEVEL.v``, ``LEVEL.pg.v`` (with supply pins)
     - the sign-off run's export of the routed database, scan chains included
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off run's extraction
   * - Constraints
     - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``, ``sdc/rsfec_common.sdc``, and
       ``sdc/LEVEL.MODE.CORNER.sdc``
     - the project's files, and the constraints as each sign-off session read them

``scripts/handoff.py`` copies nothing when a level lacks a corner's parasitics, when a layout or view
differs from the file that its sign-off run judged, or when a level's LEF and GDS disagree. For the last
it compares pin names, the layer of each pin, the position of each pin label and every pin rectangle. It
also checks that the top's GDS holds four placements of the lane's own GDS and twelve register-file cells.
The comparison was shown to fail on a lane abstract with one pin moved 2 um, renamed, or on another layer.
From the clean checkout of release 1.0, ``make handoff`` passed with 40 files (run r029, as in run
r028). The lane's LEF and GDS agree on 849 pins and the top's on 2,399, and the lane inside the top's GDS
matches the lane's own GDS in all 139 cells.

Note these points about the views:

- The kit has one parasitic rule set, so the three SPEF files of a level are one extraction. The corners
  differ only by their Liberty files.
- The kit delivers ``fakeregfile_128x64`` as LEF and Liberty alone. The register file is an empty cell in
  the top's GDS, and its layout has to be merged at the chip level. Its files are not copied, and the
  manifest gives their md5.
- The standard cells and vias that both levels use can be drawn twice in the top's GDS, because the merge
  adds the lane's copies of those cells to the kit's. The script accepts that only where both copies are
  identical, so that the geometry is the same, and says so in the manifest.
- The project's SDC files read the sign-off command's helper for ``at_mean_arrival``. The resolved files
  ``sdc/LEVEL.MODE.CORNER.sdc`` need no helper, but their clock references are tied to named registers.

Pins
----

The lane's pins fall on the top's routing tracks. Its receive side is on the south edge (M3), its transmit
side on the north edge (M3), and the core-domain buses on the east edge (M4), facing the lane's correction
channel, with each word bit at the height of its row in the delay-line stack. The core clock and reset, the test
controls and the 16 chain ports of each direction are at the west end of the south edge, and each lane
clock and reset stands beside its data. The supply pins are M6 straps.

The top keeps the SerDes buses on the south edge (receive data, ``h2c_out``) and the north edge (transmit
data, ``h2c_in``), each lane's clocks and resets beside its data, and ``core_clk`` near the middle of the
south edge. The ring ports, ``core_rst_n``, ``ring_rst_n``, the test controls and the top's own chain ports
are on the west edge, and each lane's chain ports on the south edge straight below the lane. The supply pins
are the M9 straps of the bump mesh. The tables come from each level's final DEF.

.. include:: generated/pins.rst

Clocks
------

Each clock has one port and one tree through the hierarchy. ``core_clk`` has a target of 595 ps of insertion
from the top's port to every core register, within 100 ps of skew, of which 400 ps lie inside the lane. The
lane clocks ``rxN_clk`` and ``txN_clk`` reach only their lane and are built to 340 ps inside it, 350 ps from
the top's port, within 80 ps. The SerDes times its interface against that insertion, so 350 ps is a target
and not a ceiling, and flat timing counts the receive and transmit port budgets from 350 ps after the port.
A lane tree later than that loses the difference from receive hold and transmit setup. ``ring_clk`` is padded to the core's 595 ps and has 300 ps of skew allowance, and
``scan_clk`` has no insertion target. The first generated table gives each level's own trees from its clock
pin, and the second the trees through the hierarchy, measured by ``scripts/checks/flat_timing.py`` with the
lane's netlist linked under each instance.

.. include:: generated/clocks.rst

The core tree misses its skew limit through the hierarchy, with 160.3 ps at SS (484.3 to 644.6 ps, mean
586.2 ps) and 96.7 ps at FF (runs r028 and r029). The earliest sinks are the delay-line macros' clock pins, which the
top clocks early on purpose for their write-data hold (484.3 to 559.3 ps at SS). The top's own registers lie
within 554.8 to 644.6 ps around a 598.2 ps mean, and the sign-off command's port skew passes at the top with
28.0 ps against 47.1 ps at SS (runs r028 and r029). The receive and transmit clocks reach their registers at 363.9
to 366.2 ps through the hierarchy, within 20.3 ps of skew, and pass (runs r028 and r029).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers that capture or launch on the port, so no
clock insertion is part of a budget. The SDC sets this with ``at_mean_arrival``, which adds a reference pin at
each corner. The lane clocks reach no register of the top, so at the top the receive and transmit budgets
count from the clock port, while the lane counts them from its own registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF at the top and 3 fF at the lane, except while the timing models
are written. Those leave the driver and the output load out, because the model would otherwise carry them in
every arc, and the chip adds its own through the model's tables.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
     - What the budget leaves inside
   * - ``rxN_data`` (top), ``rx_data`` (lane)
     - ``rxN_clk``
     - 480, 60
     -
     - 724.5 less 36.2 of uncertainty to the lane's receive registers
   * - ``txN_data`` (top), ``tx_data`` (lane)
     - ``txN_clk``
     -
     - 480, 0
     - 724.5 less 36.2 from the lane's transmit registers
   * - ``h2c_in``, ``h2c_out``
     - ``core_clk``
     - 425, 0
     - 425, 0
     - 516.1 less 28.3 to the first stage and from the second
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 5,000, 0
     - 5,000, 0
     - 5,000 less 300
   * - lane ``cd_*``, ``cfg_*`` and ``cw_*``, ``ev_*``, ``sts_*``
     - ``core_clk``
     - 611.7, 0
     - 611.7, 0
     - 329.4 (35% of the period) inside the lane, the rest for the top's channel
   * - every port in shift (top)
     - ``scan_clk``
     - 4,000, 0 (``rx*_data`` 60)
     - 4,000, 0
     - 6,000 less 300
   * - every port in shift (lane)
     - ``scan_clk``
     - 4,500, 0 (``rx_data`` 60, ``scan_in`` -120)
     - 4,500, 0
     - 5,500 less 300; up to 500 ps of the outside share is the top's wiring

The lane's ``scan_in`` hold budget is negative, because at the top a chain head's data can arrive up to
120 ps before the lane's own scan clock edge, and only the lane can pad those paths. Resets are asynchronous
at the ports and bounded like crossings (800 ps, clock latency ignored, no hold check). Setup uncertainty
is 3% of each period (28.3 ps on ``core_clk``, 36.2 ps on the lane clocks) and 300 ps on ``ring_clk`` and
``scan_clk``, hold uncertainty 10 ps, and every cell and net carries 5% of on-chip variation.

Scan
----

Every register is a scan register, and the chains are stitched in layout. A chain stays inside one clock
domain and one level (at the top, inside one fenced column), so no chain needs a lock-up latch. The ASAP7
scan flip-flop has only an inverted output, so every chain inverts at each stage, and the tester's expected
data must follow the chain's length. The shift clock is ``scan_clk`` at 100 MHz.

In shift the chip must hold:

- ``test_mode`` at 1, which selects ``scan_clk`` at every clock root of both levels and passes each reset
  port straight past its synchronizer;
- ``scan_en`` at 1, which shifts every scan flop and opens every clock gate;
- every reset port at 1, so that a shifted value never resets a domain through the bypass.

In mission mode ``test_mode`` and ``scan_en`` are 0. There are no capture-mode constraints, so capture is
timed only as far as the functional mode covers it.

The 80 chain ports are bits 15 to 0 of ``scan_in`` and ``scan_out`` for the top's own chains and bits
16+16N to 31+16N for lane N. The table gives the chains of each level, as the flow stitched them.

.. include:: generated/scan.rst

``scripts/scan_flush.py`` flushes every chain of a level's routed netlist with a 0011 pattern in a
gate-level simulation. The top's 16 chains of 5,301 flops pass, with the lanes' 64 chain ports left to the
lane's own flush, whose 16 chains of 10,737 flops pass (own checks of runs r028 and r029).

Resets
------

Each domain has an active-low reset port, which a two-flop synchronizer in the domain turns into a
synchronous reset. A reset acts and ends two edges of the domain's clock after the port changes, so the
clock must run while the reset is applied.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Synchronizers
     - Clears
   * - ``core_rst_n``
     - ``core_clk``
     - 17: the top's, and for each lane the lane's, its correction channel's, its counters' and its
       configuration stage's
     - every core register of the top and the lanes
   * - ``rxN_rst_n``
     - ``rxN_clk``
     - in lane N
     - the write side of lane N's receive buffer
   * - ``txN_rst_n``
     - ``txN_clk``
     - in lane N
     - the read side of lane N's transmit buffer, ``txN_data`` held at 0
   * - ``ring_rst_n``
     - ``ring_clk``
     - the top's
     - the ring node, its handshakes and SPACING

Each reset port must be held low for at least three cycles of its domain's clock (2.8 ns for
``core_rst_n``). The core reset reaches its 17 synchronizers up to 800 ps apart (the reset bound of "Port
budgets"), and their clocks differ by up to the core tree's 160.3 ps of skew. Every synchronizer samples
the pulse at least once when it lasts longer than one core period plus that spread, 1.9 ns, which two
cycles do not guarantee and three do.

Each reset may be applied alone at any time, and the interface document (section "Resets") gives its
effect on traffic. At power-up the bench applies all of them while the clocks start, then releases them in
the order ``core_rst_n``, each lane's ``rxN_rst_n`` and ``txN_rst_n``, and ``ring_rst_n``, each on a
falling edge of its own clock, and then writes SPACING through the ring. Other orders at power-up have not
been simulated. Each reset applied alone in mid-traffic is covered by the bench (``test=resets``,
``test=receive``).

Register ring
-------------

The block is one node of the management ring, at ``ring_in_addr[15:8]`` = 0x40, with one ``ring_clk`` cycle
of latency. Its registers, their reset values and what a snapshot does are given in the interface document
(section "Register ring"). Reading ID (0x00) returns 0x52534643.

Supplies and IR drop
--------------------

The lane has its grid on M1, M2, M5 and M6 and its supply pins on M6. The top adds M7 straps and an M8 and
M9 mesh, and its supply pins are the M9 straps. Bumps sit on a 50 um pitch for each rail, 16 um across and
centred on an M9 strap of their rail, with the VSS columns 12.5 um east of the VDD columns and the VSS rows
25 um north of the VDD rows. The top's IR analysis feeds the straps under each pad every 2 um, at the points
that ``scripts/bump_sources.tcl`` writes from the built grid (``signoff/rsfec_top.power.toml``).

Static IR drop is split between the levels: 1.0% of the supply in a lane and 1.9% at the top, so that the
sum stays under 3%. The top's analysis loads each lane's M6 pins with the lane's own sign-off power,
because the top's mesh carries the lanes' current too. The worst drop is 0.364% (VDD) in the lane (run
r025) and 1.193% (VDD) at the top (runs r028 and r029), and 1.557% summed on VDD (own checks of runs r028 and r029).

.. include:: generated/supply.rst

Gray-coded buses
----------------

The only Gray-coded buses are the pointers of each lane's two elastic buffers, four of them per lane. The
ring node's two-bit request and acknowledge synchronizers carry two independent toggles each, so their
spread does not matter. ``scripts/checks/gray_bus.py`` finds every multi-bit synchronizer in the RTL and
fails if one is neither on its list of buses nor on its list of independent bits. It times each bus bit from
the launching clock pin to the synchronizer's first stage on the sign-off runs' netlists and parasitics, in
the lane and through each lane placement of the top, at SS, TT and FF. Each bus must keep its spread under
250 ps and every bit under 800 ps. In the lane and through each lane placement of the top of runs r028 and r029, the
worst of the 20 buses (``tx_write_gray``) reads 30.2 ps of spread and 341.9 ps of delay at SS,
and the check passes (table below). The lanes inside the top read the same figures as the lane alone.

.. include:: generated/gray_bus.rst

Latency
-------

The testbench's ``test=ppm`` run measures each lane from the receive port to the transmit port at each
alignment marker, with the receive clocks 100 ppm fast on lanes 0 and 2 and 100 ppm slow on lanes 1 and 3,
swapped at codeword 48. The figures below are from that run on the RTL, in the bench of the lane's sign-off
run r018.

``scripts/gate_latency.sh`` runs the same test with the four lanes replaced by a routed lane netlist (the top
and the bench stay RTL), in Verilator with zero-delay cell models that Yosys writes from the kit's TT Liberty.
On the final netlist of run r018 every lane gave exactly the RTL figures below, and the bench's own data
checks passed. Being zero-delay, it counts clock edges only. Cell and wire delays, and the lanes' 360 to
392 ps of clock insertion, could move a marker across a clock edge at a crossing. A run with extracted
delays has not been made. The build takes about 25 minutes, so the script stays out of CI.

.. list-table:: Receive port to transmit port latency, RTL and zero-delay gate level, run r018 (limit 150 ns)
   :header-rows: 1

   * - Lane
     - +100 ppm, min to max (ns)
     - -100 ppm, min to max (ns)
   * - 0
     - 144.730 to 144.731
     - 144.759 to 144.760
   * - 1
     - 143.778 to 143.779
     - 143.807 to 143.808
   * - 2
     - 144.031 to 144.032
     - 144.060 to 144.061
   * - 3
     - 145.488 to 145.489
     - 145.518 to 145.518

In every lane the two clock offsets give figures within 0.03 ns of each other.

Estimates from the typical-only register file
---------------------------------------------

``fakeregfile_128x64`` has a typical view only. Its delays and checks are scaled by the kit's own
TT-to-SS and TT-to-FF ratios (1.575 late at SS, 0.674 early at FF), and its power is what its Liberty file
and the top's limit of 3 mW a macro give. These figures therefore rest on it and are estimates:

- every path into and out of the delay lines, among them the correction logic's setup and the write data's
  hold (about 50 ps), at every corner;
- the top's power (286.6 mW at TT, runs r028 and r029) and its IR drop (1.193% on VDD, worst at a register file of
  lane 1, runs r028 and r029), and so the sum of the levels' drops;
- the flat timing through the correction channels.

The lane's figures do not depend on the register file.

Items the sign-off command cannot judge
---------------------------------------

Two items of the top stay in the pending list as 'tool:' rows, with a check of our own in their place:

- Receive-data hold (``slack:hold/func``). ``at_mean_arrival`` leaves hardened blocks out, and no register
  of the top is on a receive clock, so the command counts the top's receive budget from the port, while the
  lane's view adds the lane's 340 ps of insertion to its hold arcs. Tried again with signoff 1.6d, it
  reads -288.4 ps at SS, -199.1 ps at TT and -151.1 ps at FF on the 512 receive bits (runs r028 and r029). Flat timing
  (``scripts/checks/flat_timing.py``) links the lane's netlist under each instance and counts the budget
  from the lane's registers. There the receive bits pass, with +33.3 ps at SS and +12.2 ps at FF (runs r028 and r029).
- Shift-mode constraints (``constrained:input_delay/shift``, and ``constrained:clock/shift`` on the 12 lane
  clock pins). The command times the lane by one Liberty file a corner in every mode, and the lane's view,
  written in func, clocks its registers on the functional clock pins, which carry no clock in shift. A view
  written with both clocks would leave the same pins unclocked. Both rows were tried again with signoff 1.6d
  and are unchanged (runs r028 and r029). Flat timing in shift stands in, and it fails. Hold misses by 52.9 ps at SS
  on 1,546 endpoints (``rx0_data`` into lane 0's receive buffer) and by 24.5 ps at FF on 455 (lane outputs
  such as ``ev_data`` into the correction channel), in runs r028 and r029.

Known limitations
-----------------

- Neither level is signed off. The lane's run reads SIGNOFF OPEN. The top's run failed only on four stale
  slew rows, which were removed, and its electrical and slack checks then read OPEN (runs r028 and r029). The misses
  below each have a row in the pending list.
- The lane misses shift hold by 7.6 ps at FF on 33 endpoints (the transmit buffer's entries into
  ``tx_data``) and by 3.0 ps at SS on 11 (``rx_data`` into the receive buffer), in runs r025, r028 and r029. In
  shift ``scan_clk`` reaches the transmit clock multiplexer at the lane's north end last, so the transmit
  registers are clocked 82 ps after the core registers at FF (run r024). The top's level check carries this
  OPEN.
- The top misses func setup by 27.6 ps at SS on one endpoint, the ring_up synchronizer's output in the west
  strip into lane 3's counters 500 um east (runs r028 and r029). The west column stands at 590.9 ps and lane 3's
  correction column at 542.6 ps.
- ``scan_out[12]`` of each lane misses its 800 ps bound at the top by 4.1 ps (runs r028 and r029). The lane's chain 12
  ends 240 um from its pin behind four repeaters, and the lane view's arc adds the lane's 392 ps of clock
  insertion. Chain tails close to their pins wait for the lane's next rebuild.
- 2 pins of the top exceed the 320 ps slew limit at SS in both modes, the worst at 348.6 ps (runs r028 and r029), on
  nets that the post-route ECO's re-route lengthened. TT and FF pass.
- Flat timing through the hierarchy fails in func setup (-27.6 ps at SS, the same path), in func hold at FF
  (-3.9 ps on two h2c inputs of lane 0), in shift hold (-52.9 ps at SS, -24.5 ps at FF) and on the core
  tree's skew (160.3 ps at SS), in runs r028 and r029. It also finds 22 lane pin classes where view and netlist differ
  by more than 5 ps in some mode and corner. The largest are on the scan outputs, transmit data and receive
  data (196 to 416 ps), because the top counts their budgets from the port clock and the lane from its
  registers, and ``cd_`` setup differs by 48.8 ps at SS. The own check
  of the lane's view against its netlist passes, with the two within 0.6 ps on every port class (runs r028 and r029).
  The chip should not rely on the timing models alone for the lane-to-top paths.
- DRC ran on a sample of windows only: 56 of 276 in the lane and 305 of 1,525 at the top (runs r028 and r029).
- The timing models hold func only, at one corner each, and leave out the port drivers. Shift through the
  lanes is covered by flat timing alone.
- The register file's layout is not in the GDS (see "Views").
- The design decisions that the specification lists under "Known limitations" (receive reset with a
  non-identity lane map, the Chien root queue and the transmit gearbox without overflow flags, the
  key-equation registers without reset) hold for the chip as well. None of them needs anything from the
  chip.
