r038 Filler count in the realign cycle, transmit output padding and a lane slew stage
=====================================================================================

The lane was laid out again from synthesis on the RTL of ``fc83b7d`` with the flow of run r036 and the new
slew stage of ``712f1b4`` (4 threads, detailed route 8), in the build folder of the working copy, and signed
off. The top was laid out on the lane before the slew stage, with the flow of ``3783899`` (8 threads); its
views differ from the final lane's by up to 0.03 ps, so that top layout is a trial and the top is to be laid
out again on the final lane before its sign-off. The function checks of both levels ran on ``fc83b7d``
first (``signoff run --only lock,design,bench,coverage,mutants``, not recorded).

Causes and changes
------------------

**Filler count in the realign cycle.** When a receive restart reaches the deskew gearbox in the core cycle
in which a lock gain's transmit countdown reaches 1, the transmit path drops ``lock_offset`` chunks and the
framed-word count is reduced by as many, but the filler count was taken from the count before the drop. The
filler words then left the transmit gearbox ``lock_offset`` chunks off its group of four, and every word
after the release started inside a transmit word. The filler count now comes from the realigned count
(``fc83b7d``). The chunk drop and the framed-word count were already taken in that cycle, and a restart
clears the lock start offset. The new bench run ``test=restart`` (``a49d798``) sweeps a second receive
reset over rx words 72 to 157 of the lock codeword in 104 trials, after a first reset that fixes the lock
offset at 1 to 3. On the gearbox before the mend it fails on lane 2 ("rx word 2837, the first after the
release of its rx reset of 5 edges, starts at bit 64 of a tx word, not at bit 0"), and every run passes
after it.

**Transmit outputs in shift.** Flat timing of run r037 read shift hold -73.0 ps at SS on 443 endpoints and
-40.3 ps at FF on 461. Read per lane pin, they are 431 (SS) and 451 (FF) transmit outputs and, at SS, 8 of
lane 0's receive bits (-4.1 ps). The pending row had named ``scan_en`` into lane 3's transmit buffer, which
is that group's worst setup path, not a hold miss. In shift the transmit outputs' budget counts from the
register at the die's mean ``scan_clk`` arrival, and each lane clocks its transmit registers about 190 ps
(SS) and 65 ps (FF) before it, because it keeps them 40 ps or more ahead of its core registers for the
transmit buffer's reads. The lane's view does not time these outputs in shift. The top's placement now puts
two ``HB4xp67`` (RVT) after each lane's transmit pin, beside the port (``3783899``). One such cell gives
59.5 ps (SS) and 29.8 ps (FF) at 1.5 fF (OpenSTA on the kit's Liberty), against 417 ps of transmit setup at
SS in run r037. A trial of the place stage on run r037's global placement placed all 512 chains legally.

**Lane slew.** The lane's first sign-off on this layout failed on one pin: the core clock multiplexer's
``A2`` at 332.3 ps of slew at SS (limit 320), fed by the inverter beside the ``test_mode`` pin over about
165 um to the multiplexer in the middle of the lane. The functional SDC holds ``test_mode``, so placement
repair never sized that net. A re-route of the lane takes three hours, so a stage after the routed database
(``flow/common/eco_slew.tcl``, ``8_slew.odb``, ``712f1b4``) reads every pin's slew at SS with the
parasitics before the SDC and gives the driver of each net above 95% of the limit the next faster flavour:
one swap, ``INVx1`` LVT to SLVT, 300.5 ps after.

Lane
----

80,111 cells after synthesis, 10,929 flops, die 115.776 x 224.640 um (run r036's). Global route: core setup
+26.8 ps. Detailed route: 0 violations after 23 optimisation iterations in 10,740 s (run r036: 4,815 s),
with 402 still left after the 12th. Final stage core setup +9.4 ps. Clock means from the lane pin at
SS: core 428.5 ps (run r036: 392.5 ps), receive 356.3 ps, transmit 361.0 ps. The core clock multiplexer
stands in the middle of the lane, 165 um from its pins.

.. image:: ../doc/images/rsfec_lane_route_r038.png
   :width: 260
   :alt: Routed lane, placed-cell density

Function checks on ``fc83b7d``: bench 12 of 12 runs at both levels, coverage 100% and 99.7% (lane), 100%
and 99.75% (top), mutants 90% and 80% (lane), 93.3% and 85% (top), the same survivors as on ``acf977f``.
The gate-level latency run (``scripts/gate_latency.sh``) on this lane's netlist before the slew stage,
which changed one cell's flavour alone: 143.80 to 146.75 ns over the four lanes at +100 and -100 ppm,
against 150 ns.

Sign-off (``signoff run signoff/rsfec_lane.toml --record``, 1.6d), SIGNOFF PASS, 27 checks pass::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    figures: setup_slack_ns=0.010902 hold_slack_ns=0.003815 power_mw=39.395 die_area_um2=26008
    SIGNOFF PASS rsfec_lane: 27 passed

Setup +10.9 ps at SS, func hold +8.4 ps and shift hold +3.8 ps at FF, slew 300.5 ps at worst, IR 0.490%,
power 39.4 mW, coverage 100% and 99.7%, mutants 93.3% and 80% (survivor 27 of the function checks was proved
equivalent in this run), gate-level simulation 24 of 24, DRC on 56 of 276 windows and LVS clean. The first
sign-off run on the lane before the slew stage failed on the one slew pin alone (electrical, func and shift
at SS) and was stopped after its gate-level simulation had passed.

Own checks on this lane, by hand: scan flush (16 chains, 10,921 flops), floorplan check (55.0% placed),
four-state reset check (``fc83b7d``), SLVT share (lane 0.36%) and lane view against netlist (largest
difference -0.7 ps, ``ev_data[7]``) pass.

Top trial
---------

The top was laid out from synthesis with the flow of ``3783899`` on the lane before its slew stage, whose
views differ from the final lane's by up to 0.03 ps. It is a trial: the top is to be laid out again on the
final lane. Sign-off's slack and electrical checks alone (``--only slack,electrical``, not recorded):

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0 (runs r028 and r029)
     - Run r037 (``acf977f``)
     - Trial on ``fc83b7d``
   * - func setup, SS
     - -27.6 ps on 1
     - +8.3 ps
     - -48.2 ps on 5 (the ring_up synchronizer into lane 3's snapshot register)
   * - shift hold, FF
     - passes
     - +3.7 ps
     - -8.6 ps on 12 h2c inputs
   * - transmit output setup, SS
     - passes
     - passes
     - +22.6 ps (``tx0_data[17]``)
   * - receive bits' hold ('tool:'), SS, TT, FF
     - -288.4, -199.1, -151.1 ps
     - -289.3, -197.8, -149.6 ps
     - -280.9, -194.0, -147.1 ps
   * - slew and capacitance
     - 2 pins at 348.6 ps
     - 0 pins
     - 0 pins (302.4 ps at worst)

The transmit padding costs more setup than the cells' delays at a light load suggest. The final path of
``tx0_data[17]`` runs through the lane's view arc (481.9 ps from the clock port), the first ``HB4xp67``
(103.5 ps) and the second stage, which a repair had resized to ``BUFx4`` SLVT (30.5 ps). The lane's core clock
now reaches its registers 36 ps later than in run r036 (428.5 ps).

Flat timing on the trial (``scripts/checks/flat_timing.py`` on the trial's slack run and the lane's recorded
sign-off), FAIL: the transmit outputs now pass shift hold, +33.0 ps at SS and +16.2 ps at FF at worst (run
r037: -73.0 and -40.3 ps). Shift hold passes at SS (+30.0 ps) and misses at FF by 26.7 ps on 61 endpoints,
the h2c inputs into the first stage (``h2c_in[1]``), which sign-off also reads short (-8.6 ps). Func setup
-48.2 ps at SS as sign-off; func hold at FF -15.0 ps on 24 h2c inputs and -73.8 ps on the 128 transmit
outputs of each lane (run r037: -97.7 ps); core clock spread 142.9 ps at SS. These figures are of the trial
and are not carried into the README's targets.
