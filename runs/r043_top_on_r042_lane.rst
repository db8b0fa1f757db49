r043 Top on run r042's lane: the flavour stage's slew mends laid out, sign-off and flat timing
==============================================================================================

This run lays the top out from floorplan on run r042's final lane (RTL of ``dc9154e``), in the working
copy's build folder, with ``make layouts bump-sources`` on ``713bce1`` (8 threads, 11 for the detailed
route). The lane was not laid out again: its layout, views and sign-off (SIGNOFF PASS) are those of run
r042. Synthesis of the top is that of the same RTL from the previous session; its inputs did not change.
The run is to show the top's two slew items of ``make signoff`` on ``2f8aa56`` met by the flavour stage of
``d2ea42e`` and ``3e26ba6``, and to measure the core clock's spread through the hierarchy at FF and the
shift hold through the hierarchy on the present RTL.

Stages
------

Stage times: floorplan 21 s, grid 242 s, global placement 89 s, placement 115 s, tree 609 s and its shift
hold session 178 s, global route 263 s and 104 s, detailed route 1,451 s, ECO 213 s (functional round) and
2,069 s (shift round and route), trim 2,070 s (with its four sessions, 153 s), flavour stage 235 s over its
six sessions, final 463 s. The placement put 2 x ``HB4xp67`` (RVT) on each of the 512 transmit outputs.

Global route, ``reports/7_grt.corners.txt`` and ``reports/7_grt.clocks.txt``: setup +18.1 ps at SS
(``h2c_in[419]``), transmit outputs +20.0 ps, core hold +43.5 ps at SS, no overflow::

    clock         sinks  mean (ps)   min (ps)   max (ps)  skew (ps)   target skew limit
    core_clk       5246      604.9      581.4      621.9       40.5      595        100
    ring_clk         74      593.3      563.5      631.2       67.7      595        300

ECO (``logs/8_eco.func.log``, ``logs/8_eco.log``)::

    ECO before (func): SS setup -95.2 hold 40.4 ps; FF setup 247.2 hold -7.7 ps; slew and capacitance violators 329
    ECO after (func, estimated where changed): SS setup 21.7 hold 63.5 ps; FF setup 263.1 hold 30.0 ps
    ECO CLOCK 2 balance buffers taken off
    ECO before (shift): SS setup -228.9 hold -9.4 ps; FF setup 107.0 hold -15.8 ps
    ECO after (shift, routed again): SS hold 38.9 ps; FF hold -15.9 ps; slew and capacitance violators 64

Trim (``logs/8_trim*.log``): the balance session on the ECO's routed wires took one balance buffer off the
``h2c0_out`` column (629.6 ps mean against 599.3 ps over all registers) and none off the others (``west``
619.8 ps, ``h2c0_in`` 620.0 ps). It took 126 hold buffers off setup paths, padded 296 of 813 register inputs
below its hold floors (most of them lane 0's correction-channel inputs), gave 43 resized hold buffers their
masters back and buffered 11 hold-buffer nets above 224 ps; slew on the extracted wires after its repair: 0
pins over.

Flavour stage (``logs/8_vt*.log``): its slew session found 120 cells whose next slower flavour it tried at
SS, none of them coming above 304 ps; the shift hold session at FF found no endpoint below 3 ps; the setup
session swapped 11 cells faster (9 endpoints below 10 ps, all at 10 ps or more after), and the closing slew
pass left one net at 304.2 ps (``_09776_``, driven by a register). No clock buffer was swapped for port skew.

Final stage, ``reports/9_final.summary.txt`` and ``reports/9_final.clocks.txt``: core setup +16.8 ps,
transmit outputs +22.5 ps::

    clock         sinks  mean (ps)   min (ps)   max (ps)  skew (ps)   target skew limit
    core_clk       5246      596.8      555.9      630.9       75.0      595        100
    ring_clk         74      599.5      552.4      660.6      108.2      595        300

.. image:: ../doc/images/rsfec_top_route_r043.png
   :width: 640
   :alt: Placed-cell density of run r043's routed top

Sign-off
--------

A first ``signoff run signoff/rsfec_top.toml --record`` on ``713bce1`` failed ``electrical`` on its two
pending slew rows alone ("nothing fails under the pending row ... remove the row"), every slew and
capacitance item passing. The rows were removed (``bd5a0ee``) and that run was stopped in its DRC. The
recorded run, ``signoff run signoff/rsfec_top.toml --record -j 14`` on ``bd5a0ee`` (4,878 s), SIGNOFF OPEN::

    OPEN  slack        33 of 36 items passed
            fail hold/func/SS: -0.28545 ns, rx2_data[35] to u_lane2/rx_data[35]; 512 of 12759 endpoints miss [open: tool: ...]
            fail hold/func/TT: -0.19603 ns, 512 of 12759 endpoints miss [open: ...]
            fail hold/func/FF: -0.14851 ns, 512 of 12759 endpoints miss [open: ...]
    OPEN  constrained  17 of 19 items passed (the two 'tool:' rows of shift)
    PASS  electrical   13 of 13 items passed; slew/func/SS: worst wire19411/A 0.3042 ns (at most 0.32)
    PASS  clocks       13 of 13; port_skew/func/SS/core_clk 0.034118 ns (at most 0.047055), mean 0.5968
    PASS  drc          3 of 3; the deck ran on 305 of the die's 1525 windows
    PASS  ir           drop/VDD 1.1946 % (at most 1.9), 8.36 mV
    PASS  mutants      93.333 % and 85 %; survivors 2, 18, 92, 105 and 111
    figures: setup_slack_ns=0.011497 hold_slack_ns=-0.28545 power_mw=290.4 die_area_um2=1.4548e+05
    SIGNOFF OPEN rsfec_top (not signed off): 27 passed; open: slack, constrained

Other figures of that run: setup at SS +11.5 ps (``h2c_in[405]``), transmit output setup +22.5 ps
(``tx3_data[66]``), shift hold +4.0 ps at FF (``u_h2c_pipe.stage[411]_reg`` to ``stage[412]_reg/SI``), func
hold at FF beside the receive bits +3.1 ps (``gen_lane[0].u_correct.read_error[70]`` from ``u_lane0``),
coverage 100% and 99.75%, bench 25 of 25 items, 14,814 cells after synthesis.

Against the top's two slew items of ``make signoff`` on ``2f8aa56`` (``u_h2c_pipe.out_data[84]_reg/SI``
352.2 ps and ``hold17469/Y`` 346.3 ps): the worst slew pin is now ``wire19411/A`` at 304.2 ps at SS in both
modes, and sign-off reported nothing failing under their two pending rows, which are removed.

The receive data bits' 'tool:' rows read -285.5, -196.0 and -148.5 ps at SS, TT and FF, against run
r039's -280.7, -193.9 and -147.0 ps. The path is the receive port (60 ps input delay), one input buffer
(29.5 ps at SS) and the lane pin, against the lane view's hold arc of 356.4 ps at SS from its receive clock
pin. That arc is the lane's receive tree (run r042: 359.8 ps mean from the pin at SS) less its data path, so
the 4.8 ps at SS come from run r042's lane, not from the top.

Own checks
----------

Each run by hand on the final databases and the sign-off runs, not through ``make own-checks``:

- scan flush: 16 chains of 5,320 flops at the top and 16 chains of 10,921 flops in the lane pass;
- floorplan check: both levels pass (lane 55.1% placed, against 52% +/- 4);
- four-state reset check (``scripts/xprop.sh``): passes;
- SLVT share: 0.42% in total (lane 0.27%, top 2.17%);
- lane view against its netlist (``scripts/checks/lane_view.py``): within 0.5 ps (``ev_data[68]``);
- gate-level latency (``scripts/gate_latency.sh``) on run r042's final lane netlist: 143.80 to 146.75 ns over
  the four lanes at +100 and -100 ppm, against 150 ns;
- IR sum (``scripts/checks/ir_sum.py`` on both recorded runs): 1.540% on VDD and 1.485% on VSS, against 3%;
- Gray-bus check (``scripts/checks/gray_bus.py`` on the lane's recorded run and the top's slack, electrical
  and clocks run of this layout, ``signoff run --only slack,electrical,clocks``): 20 buses, worst spread
  24.4 ps (``rx_write_gray``, lane, SS), worst delay 468.7 ps (``tx_read_gray``, lane, SS);
- hand-off (``make handoff RUN_rsfec_lane=r042 RUN_rsfec_top=r043``): HANDOFF PASS, 40 files, each level's LEF pins on its GDS labels (853 lane, 2,399 top), from a working tree with these records uncommitted;
- ``make doc-tables RUN_rsfec_lane=r042 RUN_rsfec_top=r043`` wrote the tables in ``doc/generated``.

Flat timing (``scripts/checks/flat_timing.py`` on the top's slack, electrical and clocks run of this layout,
``--only slack,electrical,clocks``, and run r042's lane sign-off), FAIL::

    flat_timing FAIL worst setup 14.2 ps (core_clk func SS), worst hold -73.2 ps (tx2_clk func FF), 17 lane pin
    classes off their view by more than 5 ps in some mode and corner, 13368 misses
      func  SS     core_clk   44014   589.9   485.4   631.0  145.6     595   100  registers
      func  FF     core_clk   44014   353.1   309.6   407.1   97.5       -   100  registers
      shift SS: hold scan_clk -31.8 ps, 57 endpoints
      shift FF: hold scan_clk -24.6 ps, 356 endpoints

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0
     - Run r039
     - Run r043
   * - func setup at SS
     - -27.6 ps on 1
     - +10.9 ps
     - +14.2 ps
   * - core func hold at FF
     - -3.9 ps on 2
     - +6.5 ps
     - +3.0 ps
   * - transmit data hold at FF (listed)
     - not counted from 350 ps then
     - -73.8 ps
     - -73.2 ps
   * - shift hold at SS
     - -52.9 ps
     - +30.4 ps
     - -31.8 ps on 57
   * - shift hold at FF
     - -24.5 ps on 455
     - +3.6 ps
     - -24.6 ps on 356
   * - core clock spread at SS
     - 160.3 ps
     - 147.3 ps
     - 145.6 ps
   * - core clock spread at FF
     - 96.7 ps
     - 105.5 ps
     - 97.5 ps
   * - lane pin classes off their view by more than 5 ps
     - 22
     - 24
     - 17

The core clock's spread through the hierarchy at FF meets its 100 ps (309.6 to 407.1 ps).

Shift hold through the hierarchy misses at both corners, at SS by 62.2 ps more than run r039 and at FF by
0.1 ps more than release 1.0. Every path shown runs from a lane's transmit buffer register to its transmit
port (the worst, ``u_lane1/u_tx_fifo.tx_data[99]_reg`` to ``tx1_data[99]``). In shift the port's budget
counts from the register nearest the die's mean ``scan_clk`` arrival (734.8 ps at SS), and the lane clocks
its transmit registers 190 ps before it (545.1 ps), since the transmit clock's padding stands ahead of the
multiplexer's functional input. The data path is 167.9 ps: clock to output 55.5 ps, the lane's inverter and
output buffer, the two transmit padding cells and the top's output buffer. The padding cells of this path
are ``BUFx4`` SLVT (19.7 and 20.1 ps), not the placed ``HB4xp67`` (59.5 ps each at SS). The tree stage's
setup repair, on placement estimates, found all 512 transmit outputs among its 512 setup violations
(``logs/6_cts.func.log``: "Resized 673 instances: 3 up, 0 up match, 0 down, 670 VT"), and its database
holds 666 of the 1,024 padding cells as ``BUFx4`` SLVT; the global route changed 10 more. This
port has 110.2 ps of func setup at SS (the worst transmit output, ``tx3_data[66]``, 22.5 ps), so delay on
the ports that miss would not take func setup below zero. No stage of the flow times these paths: the
top's shift sessions read the lane's view, whose transmit outputs are timed from the functional transmit
clock pin, which carries no clock in shift. Not mended in this run.
