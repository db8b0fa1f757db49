r039 Top on run r038's final lane: hold padding in the trim, partial skew, setup and port-skew swaps
=====================================================================================================

The top was laid out from global placement on run r038's final lane (RTL ``fc83b7d``, lane after its slew
stage) in the build folder of the working copy (8 threads, detailed route 8). The flow up to the ECO is that
of ``3783899`` (run r038's top trial); the trim is that of ``64f4a99`` and the threshold-flavour stage that
of ``3d3e5e9``. The lane was not laid out again: its layout, views and sign-off (SIGNOFF PASS) are those of
run r038. Sign-off ran on the top's final layout.

Causes and changes
------------------

Run r038's top trial, on the lane before its slew stage, missed func setup at SS by 48.2 ps on 5 endpoints
and shift hold at FF by 8.6 ps on 12 h2c inputs (sign-off's slack check alone).

**Setup from the ring node into lane 3.** The snapshot command and the SPACING fields run about 500 um from
the ring node in the west strip to lane 3's column through ten repeaters, most of them RVT ``BUFx16f``. In
the trial they read 34 to 50 ps worse at sign-off than in the trim that last timed them: the trim routes the
signal nets again after its edits, and these long nets moved. The trim had also left the snapshot register
at -41.2 ps, since the three skew stages that its target asked for would have left 13.1 ps of hold (margin
15), where two would have left 28.1. Now (``64f4a99``) a register takes as many skew stages as its launched
paths and hold allow, and the flavour stage, after the route, swaps the slowest cells of each path below
10 ps of setup at SS to the next faster flavour (same footprint, no routing). Two one-corner sessions at FF,
functional and shift, give back any faster swap through which hold falls below 3 ps. On the trial's
trimmed database this made 11 swaps and brought all 5 endpoints to 10 ps or more.

**Shift hold of the h2c inputs.** The ECO's repair rounds read hold with the SDC before the parasitics, so
their port delays refer to another register than sign-off's, and they left lane 0's h2c inputs 0 to 16 at
-13.0 to -1.3 ps of shift hold at FF. The flavour stage's slower swaps gained 3 ps at most (one input buffer
per path, already RVT after one swap). Now the trim pads every register input below a floor of hold at FF
with one ``HB1xp67`` to ``HB4xp67`` (RVT) beside its register, the smallest that reaches the target within
the setup target of 30 ps. The functional floor and target are 5 and 20 ps; the shift floor and target are
25 and 40 ps, because flat timing reads the h2c inputs' shift hold 18.1 ps below sign-off (the trial's
``h2c_in[1]`` at FF: -26.7 against -8.6 ps), its clock mean taking in the lanes' registers. The cells'
delays come from ``scripts/pad_cell_delays.sh``.

**Port skew.** The first sign-off run on this layout (with the flow of ``a01b59a``) failed port skew at SS: lane 0's h2c input column arrived 40 to 52 ps after the core clock's
mean (602.6 ps), 34 of 1,088 port registers beyond 47.1 ps (TT: 47.9 ps, 13 over). The ECO's column
balance had read that column 22.4 ps after the mean on its own route, under one balance buffer's 26 ps, and
left it. The flavour stage now (``3d3e5e9``) finds the latest port register beyond 5% of the period less
5 ps, and swaps the first clock buffer above it that has a faster flavour, leaf first, where every port
register below stays 10 ps inside the band's early end; the check sessions also read hold on the paths
launched by the registers below a swapped clock buffer.

**Empty swap file.** With no shift hold miss left at FF the hold session wrote an empty swap file, which the
flow's run check took for a failed stage; swap files now start with a heading (``a01b59a``).

Top
---

Stage times (8 threads): clock tree 364 s, global route 201 s, detailed route 735 s, ECO 1,085 s, trim
873 s (its two hold sessions 49 s), flavour stage 92 s, final 239 s.

Trim (``8_trim.log``)::

    TRIM before: SS setup -36.6 hold -280.4 ps; FF setup 225.1 hold -146.9 ps; slew and capacitance violators 0
    TRIM 33 hold buffers to remove on 52 endpoints, 19 of them short of the target
    TRIM gen_lane[3].cfg_spacing_q[2]_reg/D -36.6 ps: 2 of 2 skew stages on gen_lane[3].cfg_spacing_q[2]_reg/CLK
    TRIM gen_lane[3].u_counters.take_snapshot_reg/D -31.4 ps: 2 of 2 skew stages on ...take_snapshot_reg/CLK
    TRIM 8 registers to get useful skew
    TRIM u_h2c_pipe.stage[132]_reg/D keeps 21.9 ps of hold: setup 74.4 ps leaves no room for a padding cell
    TRIM 178 of 691 register inputs below the floors of hold to get a padding cell
    TRIM 280 new or resized instances, 583 nets changed, slew violators 0 before repair
    TRIM 507 clock nets keep their wires
    TRIM route violations 0

The 178 padding cells: 64 ``HB1xp67``, 56 ``HB2xp67``, 54 ``HB3xp67`` and 4 ``HB4xp67``, on 164 h2c stage
registers, 9 scan inputs of the h2c output registers and 5 inputs of lane 0's correction channel.

Threshold-flavour stage (``8_vt.*.log``)::

    VT 0 endpoints below 3.0 ps of hold at FF with sdc/rsfec_top.shift.sdc
    VT port register u_h2c_pipe.stage[0]_reg/CLK 52.1 ps after core_clk's mean, 10.1 ps beyond the band
    VT core_leaf_h2c0_in_7 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL for u_h2c_pipe.stage[0]_reg/CLK
    VT core_leaf_h2c0_in_6 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL for u_h2c_pipe.stage[33]_reg/CLK
    VT core_leaf_h2c0_in_5 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL for u_h2c_pipe.stage[35]_reg/CLK
    VT core_spine_h2c0_in BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL for u_h2c_pipe.stage[0]_reg/CLK
    VT 4 clock buffers swapped faster for port skew
    VT 25 endpoints below 10.0 ps of setup at SS
    VT 27 cells swapped, 25 endpoints at 10.0 ps or more, 0 below
    VT 31 faster swaps kept, 0 given back for hold with sdc/rsfec_top.func.sdc
    VT 31 faster swaps kept, 0 given back for hold with sdc/rsfec_top.shift.sdc

The earlier clock of the h2c input column took setup from its stage registers (``stage[42]``: -26.6 ps
before its swaps); the 27 setup swaps are 21 ``HB4xp67`` hold buffers of those registers (RVT to LVT) and 6
repeaters of the ring node's paths into lane 3. The final stage reads core clock 602.3 ps mean, 563.0 to
639.7 ps over the top's registers.

.. image:: ../doc/images/rsfec_top_route_r039.png
   :width: 640
   :alt: Routed top, placed-cell density

Sign-off (``signoff run signoff/rsfec_top.toml --record``, 1.6d), SIGNOFF OPEN, 27 checks pass, every
miss under a row of ``signoff/pending`` (the rows were set from a run of the slack, electrical and clocks
checks alone on the same layout)::

    OPEN  slack        hold/func/SS, TT, FF: the 512 receive data bits alone ('tool:' row), -280.7,
                       -193.9 and -147.0 ps
    OPEN  constrained  the two 'tool:' rows of shift
    PASS  electrical   slew/func/SS: 0 pins over; worst u_h2c_pipe.out_data[204]_reg/SI 0.3034 ns
    PASS  clocks       port_skew/func/SS/core_clk: 37.4 ps (at most 47.1), u_h2c_pipe.stage[0]_reg/CLK
    PASS  drc (305 of 1,525 windows), lvs, routing, ir (1.194%), power (290.0 mW), crossings, bench (25 of
          25 items), gatesim 24 of 24, coverage (100% and 99.75%), mutants (93.3% and 85%), levels, goals
          (145,477 um2)
    figures: setup_slack_func_SS 10.5 ps (h2c_in[106]), hold_slack_shift_FF 15.1 ps
             (u_h2c_pipe.out_data[227] scan input), every func hold beside the receive bits +2.7 ps at FF
             (gen_lane[0].u_correct.read_index[4] from u_lane0/ev_index[4])

The first sign-off run on this layout, with the flow of ``a01b59a``, failed port skew (above) and was
stopped during its mutant and DRC checks, before its record; of the checks that it had finished, all
but clocks passed or were open on the same rows as below. Against release 1.0 and run r037:

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0 (runs r028 and r029)
     - Run r037
     - Run r039
   * - func setup at SS
     - -27.6 ps on 1
     - +8.3 ps
     - +10.5 ps
   * - shift hold at FF
     - passes
     - +3.7 ps
     - +15.1 ps
   * - func hold at FF beside the receive bits
     - passes
     - +17.2 ps
     - +2.7 ps
   * - transmit output setup at SS
     - passes
     - passes
     - +22.6 ps
   * - slew at SS
     - 2 pins, 348.6 ps
     - passes (288.2 ps)
     - passes (303.4 ps)
   * - port skew of the core clock at SS
     - passes
     - passes
     - passes (37.4 ps of 47.1)
   * - receive bits' hold, 'tool:' row (SS, TT, FF)
     - -288.4, -199.1, -151.1 ps
     - -289.3, -197.8, -149.6 ps
     - -280.7, -193.9, -147.0 ps

Own checks, each script run by hand (the lane's of run r038 stand, its layout being unchanged): scan flush
of the top (16 chains, 5,320 flops), floorplan check of the top, SLVT share (0.56% in total, lane 0.36%, top
2.73%), IR sum (1.684% on VDD, 1.434% on VSS, against 3%) and the Gray-bus check (worst spread 31.0 ps,
worst delay 367.1 ps, both on ``tx_read_gray`` in the lane) pass. ``make handoff RUN_rsfec_lane=r038
RUN_rsfec_top=r039`` passed (40 files; LEF pins on GDS labels, 853 lane and 2,399 top); its manifest names
``3d3e5e9`` as dirty, since this record was being written. ``make doc-tables`` wrote the tables of
``doc/generated`` from these runs.

Flat timing (``scripts/checks/flat_timing.py`` on the slack run of this layout and the lane's recorded
sign-off), FAIL::

    flat_timing FAIL worst setup 10.9 ps (core_clk func SS), worst hold -73.8 ps (tx0_clk func FF), 24 lane pin
    classes off their view by more than 5 ps in some mode and corner, 13374 misses

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0 (runs r028 and r029)
     - Run r037
     - Run r039
   * - func setup at SS
     - -27.6 ps on 1
     - +7.1 ps
     - +10.9 ps
   * - core func hold at FF
     - -3.9 ps on 2
     - +6.9 ps
     - +6.5 ps
   * - transmit data hold at FF (listed, not asked)
     - not counted from 350 ps then
     - -97.7 ps on 128 a lane
     - -73.8 ps on 128 a lane
   * - shift hold at SS
     - -52.9 ps
     - -73.0 ps on 443
     - +30.4 ps
   * - shift hold at FF
     - -24.5 ps
     - -40.3 ps on 461
     - +3.6 ps
   * - core clock spread through the hierarchy at SS
     - 160.3 ps
     - 145.1 ps
     - 147.3 ps
   * - core clock spread through the hierarchy at FF
     - 96.7 ps
     - 90.0 ps
     - 105.5 ps (over the 100 ps target)
   * - lane pin classes off their view by more than 5 ps
     - 22
     - 17
     - 24

Shift hold passes through the hierarchy at both corners, the transmit outputs included. The core clock's
spread at FF is worse than the release's and misses the 100 ps target: its latest registers are lane 0's
h2c input column, 413.6 ps at FF (sign-off's port skew reads the same register at the same arrival), which
the flavour stage brought from 419.1 to 413.6 ps; its earliest, 308.1 ps, is inside the lanes. A flavour
stage that took the column's foot and balance buffers as well, on the trimmed database with a 30 ps margin
(not kept, not laid out), swapped 12 clock buffers, across four columns, and 57 cells for setup; it was not
carried on. The lane pin classes are comparisons between the lane's view and its netlist, not slack.

Not changed
-----------

- The ECO stage and the final stage still read the SDC before the parasitics. The ECO's column balance
  read lane 0's h2c input column 22.4 ps after the core clock's mean in its functional round, under one
  balance buffer, and took nothing off. Read after the ECO (its final database and the trim's extracted
  wires, the parasitics before the SDC, SS) the column's mean stands 55.1 ps after the mean (657.8 against
  602.7 ps), and after the trim's route 44.9 ps (647.5 against 602.6 ps). A balance step after the ECO's
  last route, in the trim, would take two balance buffers off it; that was not tried. The flavour stage's
  port-skew swaps make up for it at the ports after the route, but not for the spread at FF through the
  hierarchy.
- The transmit data hold at FF through the hierarchy (-73.8 ps) stays listed.
- ``faster`` and ``slower`` flavour steps are one proc in ``flow/common/eco_vt.tcl``, but
  ``flow/common/eco_slew.tcl`` keeps its own ``faster_master``, since changing it would lay the lane's last
  stages out again.
