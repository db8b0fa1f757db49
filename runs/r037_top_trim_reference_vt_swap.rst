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

SIGNOFF_RESULTS

Not changed
-----------

- The ECO stage (``flow/common/eco_route.tcl``) and the final stage (``flow/common/final.tcl``) read the
  SDC before the parasitics, so their port budgets refer to a register picked on unwired timing. The ECO's
  repairs of this run's database were made that way, and the final stage's report is 24 ps off sign-off on
  the h2c inputs. Changing the final stage would remake the lane's final database and its views, and the ECO
  stage the top's ECO, so both were left as they are.
