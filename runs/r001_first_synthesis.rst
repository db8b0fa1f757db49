r001 First synthesis of the full-size lane and top
==================================================

Both levels were synthesized at full size from the first complete RTL (commit ``11f1c36``, ``make synth``):
the lane alone, and the top with ``rsfec_lane`` as a black box and the twelve ``fakeregfile_128x64`` macros.
Cells are counted per unit after mapping and before flattening, without tie cells and port buffers
(``build/rsfec_lane/reports/synth_cells.txt``).

.. list-table:: Lane, P = 16
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - Chien-Forney (with Forney unit and error list)
     - 23,806
     - 3,157
     - 5,448
   * - Key equation
     - 20,875
     - 965
     - 2,684
   * - Front end (receive buffer, lock, deskew, gearbox)
     - 14,165
     - 2,627
     - 3,804
   * - Syndrome
     - 10,448
     - 907
     - 1,682
   * - Transmit path
     - 4,455
     - 648
     - 592
   * - Transmit buffer
     - 3,226
     - 1,219
     - 555
   * - Lane boundary registers and readout pacing
     - 2,040
     - 835
     - 120
   * - Lane total
     - 79,016
     - 10,364
     - 14,888

The area column is Yosys's figure from the Liberty files it read. The flow reads the same netlist as about
11,100 um2 of cells, and the placed lane holds 12,282 um2 with taps and repair buffers (run r002).

The top's own logic is 15,206 cells and 5,221 flops: the host-to-cable pipeline 2,176, correction 1,745 and
counters 1,180 per lane, the ring node 1,318.

Against the plan
----------------

The lane is 36% above the 58,000 cells that the sign-off limits carry and 27% above the 62,000 that the plan
estimated from unit counts. The size check allows 1.5 times the planned count (87,000), so the lane passes it,
but the margin is 10%. The key equation (21,000 against 22,000 planned) and the syndrome array (10,400 against
13,700) came out as estimated. The Chien-Forney unit is 6,800 cells over its estimate of 17,000: the Forney
unit alone is about 10,000 cells (a pipelined Horner evaluation of the evaluator, the inverter and the x^30
factor) and the error list with its expansion into 160-bit vectors about 5,600. The front end is 5,000 cells
over, mostly the marker compare at all 32 offsets on four positions and its registered pipeline.

Chien positions P
-----------------

P moves only the locator array. At P = 12, 14 and 16 the Chien-Forney unit is 24,604, 25,624 and 25,782 cells
in the unit's own synthesis, so no setting within 12 to 16 comes nearer the planned size by more than 1,200
cells (1.5%). Each position below 16 adds ceil(544/P) - 34 cycles to the pass: P = 14 adds 5 cycles (4.7 ns) and
P = 12 adds 12 cycles (11.3 ns). The testbench measured 145.5 ns at P = 16 (run r003), so P = 14 would reach
about 150.2 ns and P = 12 about 157 ns, both over the 150 ns budget. P stays at 16. The planned lane size in the
specification is corrected to the measured 79,000 cells.

Not done here: area recovery, which could be tried on the Forney unit and the error-list expansion if the
lane's placed area becomes a problem. Function is neither padded nor cut to reach a size.
