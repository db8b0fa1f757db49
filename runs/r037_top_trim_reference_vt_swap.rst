r037 Top trim timed as sign-off times it, and a threshold-flavour stage for the last hold miss
==============================================================================================

The top was laid out again from run r036's ECO database (``8_eco.odb``: RTL ``acf977f``, lane of run r036,
top flow of ``62f9238`` up to the ECO), through the trim stage of ``b347e72``, the new threshold-flavour
stage of ``f2f40f1`` and the final stage, in the build folder of the working copy (8 threads, detailed route
8). The lane was not laid out again: its layout, views and sign-off (SIGNOFF PASS) are those of run r036.
Sign-off ran on the top's final layout.

Causes and changes
------------------

**Port delay reference.** The top's port budgets refer to the register nearest the clock's mean arrival,
which the SDC picks when it is read (``at_mean_arrival``). Every session of the trim read the SDC before the
parasitics, so the register was picked on unwired timing. On run r036's ECO database those sessions picked
lane 0's ``cd_data[11]`` register for ``scan_clk``, whose arrival on the extracted wires (the mean of early
and late, as the SDC measures it) is 512.0 ps against a mean of 489.8 ps, while ``out_data[456]`` of the
h2c pipe, which sign-off picked on the layout after the trim, stands at 490.1 ps. The trim therefore read
the h2c inputs' shift hold about 21 ps too well (``stage[393]``: 72.6 ps, and 51.7 ps with the parasitics
read first) and their func hold at FF about 19 ps too well (89.3 and 70.7 ps). This is the cause of run
r036's shift hold misses at FF; its record took the change of reference for a move of the clock trees in
the trim's re-route. Now (``cde949a``) two sessions of one corner each at FF, shift and functional, read
the parasitics first and then the SDC, as sign-off does, and write each endpoint's hold; the editing
session reads its parasitics first too. The ECO stage and the final stage still read the SDC first (see
Not changed).

**Hold cost of a removal.** A removal is now costed on the rising and the falling hold path at SS and FF,
since a hold buffer delays a fall more (on ``stage[393]`` 48.6 ps at FF, a rise 42.2 ps) and run r036's
trim read the worst path alone. Each removal takes the buffer that gains the missing setup with the least
delay, or the slowest where none alone gains it, so that less hold is spent beyond need: 135 buffers came
off 161 endpoints (run r036: 302 off 300, with the wrong reference).

**Slew after the trim.** A hold buffer whose net comes within the repair margin of the limit after its
master is given back gets a buffer beside it that takes its loads; the slews are read pin by pin, since a
``set_max_transition`` on the design below the kit's pin limit flagged 2 nets and left a scan-in net of
``hold15312`` at 303 ps. The repair keeps 30% of the
limit (20% before): the re-route had taken a register's QN net from 228 to 329 ps (``b347e72``).

**Useful skew.** Registers below 15 ps of setup after the trim take a later clock where they have the room
(below 0 before), since a SPACING register of lane 3 came out of the trim at +0.1 ps (``b347e72``).

**Threshold-flavour stage.** After ``b347e72`` one h2c input missed shift hold at FF by 0.9 ps
(``h2c_in[101]``). The trim had predicted 25.1 ps there: its re-route shortened the net from the input
buffer to the register, whose wire delay at FF fell from 28.1 to 10.3 ps, and the sharper edge raised the
register's hold time by 2.4 ps. A fix that routes again moves other nets as much, so a last stage
(``flow/common/eco_vt.tcl``, ``8_vt.odb``, ``f2f40f1``) extracts the trimmed database, reads shift hold at
FF in a one-corner session with the parasitics before the SDC, and swaps buffers on the worst paths to the
next slower flavour (same footprint and pins, no routing) until 3 ps are kept, keeping a swap only where
setup at SS through the cell stays above 10 ps. Its session picked sign-off's reference register and read
-0.9 ps as sign-off did. Functional hold is left out, because the receive bits' 'tool:' misses must not be
padded.

Layouts on run r036's ECO database
----------------------------------

Each from the same ECO database, with sign-off's slack and electrical checks alone (``signoff run
--only slack,electrical``, not recorded), except the last:

.. list-table::
   :header-rows: 1

   * - Trim
     - func setup, SS
     - shift hold, FF
     - func hold at FF beside the receive bits
     - slew, SS
   * - run r036 (``62f9238``)
     - -26.2 ps on 3
     - -25.4 ps on 59
     - -8.2 ps on 10
     - 2 pins, 335.7 ps
   * - clock wires kept (``deee88d``, trial after run r036)
     - passes
     - -14.4 ps on 29
     - passes
     - 9 pins, 337.1 ps
   * - reference read as sign-off (``cde949a``)
     - +0.1 ps
     - +5.2 ps
     - +15.2 ps
     - 7 pins, 329.9 ps
   * - slew margin 30%, skew target 15 ps (``b347e72``)
     - +8.3 ps
     - -0.9 ps on 1
     - +15.3 ps
     - passes
   * - with the threshold-flavour stage (``f2f40f1``), run r037
     - +8.3 ps
     - +3.7 ps
     - +17.2 ps
     - passes, 288.2 ps

Top
---

Trim (``b347e72``), from the logs of its sessions::

    TRIM port delay references: {scan_clk,gen_lane[2].u_correct.read_error[159]_reg/CLK}
    TRIM port delay references: {core_clk,u_h2c_pipe.out_data[391]_reg/CLK} {ring_clk,u_ring_node.spacing[5]_reg/CLK}
    TRIM before: SS setup -116.3 hold -289.1 ps; FF setup 208.7 hold -149.5 ps; slew and capacitance violators 69
    TRIM 135 hold buffers to remove on 161 endpoints, 27 of them short of the target
    TRIM 10 registers to get useful skew
    TRIM 69 slew pins on 15 nets, 16 buffers for far loads
    TRIM 34 hold buffers resized by repair given their masters back
    TRIM 8 nets of hold buffers above 224.0 ps given a buffer
    TRIM 513 clock nets keep their wires
    TRIM route violations 0

The 27 endpoints short of the 30 ps target kept between 2.5 and 28.3 ps of setup in the trim's figures. The
editing session (two corners) took 19.9 minutes and 10.5 GB; each one-corner session under half a minute.

Threshold-flavour stage (``f2f40f1``)::

    VT port delay references: {scan_clk,u_h2c_pipe.out_data[128]_reg/CLK}
    VT 1 endpoints below 3.0 ps of hold at FF with sdc/rsfec_top.shift.sdc
    VT input2646 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R for u_h2c_pipe.stage[101]_reg/D (-0.9 ps before)
    VT input2646 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R for u_h2c_pipe.stage[101]_reg/D, setup through it 168.0 ps
    VT 1 swaps kept, 0 given back for setup

The flow's final stage reads core setup -15.9 ps on 21 h2c inputs, where sign-off reads +8.3 ps: the final
stage also reads the SDC before the parasitics (see Not changed). Core clock at the top's registers: mean
597.0 ps, 557.8 to 632.0 ps.

.. image:: ../doc/images/rsfec_top_route_r037.png
   :width: 640
   :alt: Routed top, placed-cell density

Sign-off (``signoff run signoff/rsfec_top.toml --record``, 1.6d), SIGNOFF OPEN, 27 checks pass, every
miss under a row of ``signoff/pending`` (the rows were set from a run of the slack and electrical checks
alone on the same layout, which removed the rows of func setup, shift hold at FF and TT, and slew)::

    OPEN  slack        hold/func/SS, TT, FF: the 512 receive data bits alone ('tool:' row), -289.3,
                       -197.8 and -149.6 ps
    OPEN  constrained  the two 'tool:' rows of shift
    PASS  electrical   slew/func/SS: 0 pins over; worst u_h2c_pipe.out_data[197]_reg/SI 0.2882 ns
    PASS  drc, lvs, routing, ir (1.195%), power (289.0 mW), clocks, crossings, bench 24 of 24, gatesim,
          coverage (100% and 99.75%), mutants (93.3% and 85%), levels, goals (145,477 um2)
    figures: setup_slack_func_SS 8.3 ps (u_h2c_pipe.stage[404]), hold_slack_shift_FF 3.7 ps
             (u_h2c_pipe.stage[101]), hold_slack_shift_TT 21.1 ps, every func hold beside the receive bits
             +17.2 ps at FF

Against the rows on which run r033 was worse than release 1.0, and the rows that run r036 left worse:

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0 (runs r028 and r029)
     - Run r036
     - Run r037
   * - transmit data output setup
     - passes
     - passes
     - passes
   * - func hold at FF beside the receive bits
     - passes
     - -8.2 ps on 10
     - passes (+17.2 ps)
   * - shift hold at FF
     - passes
     - -25.4 ps on 59
     - passes (+3.7 ps)
   * - slew at SS
     - 2 pins, 348.6 ps
     - 2 pins, 335.7 ps
     - passes (288.2 ps)
   * - func setup at SS
     - -27.6 ps on 1
     - -26.2 ps on 3
     - passes (+8.3 ps)
   * - receive bits' hold, 'tool:' row (SS, TT, FF)
     - -288.4, -199.1, -151.1 ps
     - -289.2, -197.9, -149.5 ps
     - -289.3, -197.8, -149.6 ps

The receive bits' row follows the lane's timing view, which run r036 wrote from the lane's new layout; at
SS it reads 0.9 ps more than the release.

Own checks, each script run by hand (the lane's from run r036 stand, its layout being unchanged): scan
flush of the top (16 chains), floorplan check of the top, SLVT share (0.17% in total, top 0.13%), IR sum
(1.541% on VDD, 1.450% on VSS) and the Gray-bus check (worst spread 27.7 ps, worst delay 467.2 ps) pass.
Flat timing fails::

    flat_timing FAIL worst setup 7.1 ps (core_clk func SS), worst hold -97.7 ps (tx0_clk func FF), 17 lane pin
    classes off their view by more than 5 ps in some mode and corner, 13368 misses

Func setup passes at SS (+7.1 ps) and the core's func hold at FF (+6.9 ps; run r036: -28.6 ps on 91). The
transmit data of each lane miss hold at FF by 97.7 ps on 128 outputs: the budget counts from 350 ps after
the lane clock port at every corner, and at FF the transmit tree reaches the lane's registers at 213.2 ps,
136.8 ps before that reference. Until run r033 the lane padded these outputs with about 200 ps of hold
buffers, which took their setup at the top to -144.8 ps; from run r034 on its shift repair no longer adds
them. Shift hold misses by 73.0 ps at SS on 443 endpoints and 40.3 ps at FF on 461 (scan_en into lane 3's
transmit buffer registers, and the lanes' transmit outputs), which the view-based shift run does not time;
they were not analysed further. The core clock spreads 145.1 ps at SS through the hierarchy (487.4 to
632.5 ps).

The gate-level latency run (``scripts/gate_latency.sh``) on run r036's routed lane netlist, zero delay,
passed: 143.80 to 146.75 ns over the four lanes at +100 and -100 ppm against 150 ns (build 849 s,
simulation 28 s).

``make handoff RUN_rsfec_lane=r036 RUN_rsfec_top=r037`` passed with 40 files, each level's LEF pins on its
GDS labels (853 lane, 2,399 top), with the manifest naming commit ``aeec2ab`` as dirty (the run record and
README were being written)::

    handoff PASS 40 files in build/handoff, manifest build/handoff/MANIFEST (commit aeec2ab, dirty; 2 distinct SPEF)

Not changed
-----------

- The ECO stage (``flow/common/eco_route.tcl``) and the final stage (``flow/common/final.tcl``) read the
  SDC before the parasitics, so their port budgets refer to a register picked on unwired timing. The ECO's
  repairs of this run's database were made that way, and the final stage's report is 24 ps off sign-off on
  the h2c inputs. Changing the final stage would remake the lane's final database and its views, and the ECO
  stage the top's ECO, so both were left as they are.
