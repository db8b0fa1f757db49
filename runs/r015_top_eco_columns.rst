r015 Top post-route ECO with column balance and lane scan padding
==================================================================

The routed top of run r014 went through the post-route ECO stage of commit ``22c2dd9``. Two edits are new
in that stage. On the extracted wires of run r014 the four h2c input columns reached their registers at
686.6, 608.7, 668.8 and 570.1 ps at SS, against a mean of 609.2 ps over all registers. The feet of the
h2c0 and h2c2 input columns stand at the far end of their columns, about 200 um from the trunk, and the
long net to their first balance buffer took 120 to 130 ps once routed, where the placement estimate had
balanced them. The ECO now measures each column's mean on the extracted wires and takes balance buffers
off columns more than 13 ps late, next to the foot only. Adding buffers to early columns was tried first
in a scratch session and dropped: a buffer there changes the long net from the trunk, whose placement
estimate then read up to 90 ps more than its extraction.

::

    ECO CLOCK column h2c0_in      mean 601.9 ps after balancing   (686.6 before)
    ECO CLOCK column h2c2_in      mean 609.1 ps after balancing   (668.8 before)
    ECO CLOCK column h2c3_in      mean 570.1 ps after balancing
    ECO CLOCK 8 balance buffers taken off
    ECO CLOCK core_clk 0 padding buffers taken off, mean 597.9 ps against 595.0 ps

In shift each lane's scan_clk pin was fed from the port through the repair buffers alone, so that the
lanes' registers were clocked about 370 ps ahead of the top's (flat timing of run r013: shift hold -189.3 ps
on 2,799 endpoints). The shift session now pads each lane pin to the top registers' mean scan_clk arrival
less the lane's own 372.5 ps::

    ECO before (shift): SS setup 3651.0 hold -5.8 ps; FF setup 4215.1 hold -9.3 ps; scan_clk mean 843.5 ps
    ECO CLOCK u_lane0 scan_clk 17 padding buffers, arrival 484.5 ps, target 471.0 ps
    ECO CLOCK u_lane3 scan_clk 2 padding buffers, arrival 468.7 ps, target 471.0 ps

The functional session ended at +20.8 ps setup and +16.3/+10.0 ps hold (SS/FF) by its estimate, with 1,601
new or resized cells (912 tie cells, 402 repair buffers, 94 hold buffers, 13 leaf buffers). The shift
session added 37 padding and 16 hold buffers (203 new or resized cells) and routed the block again, clean
after 12 passes; the session took 85 minutes on eight threads. Read on the new wires, it gave +13.3 ps shift hold at SS and -4.4 ps at FF,
and 105 slew violators.

Sign-off (timing, clocks, electrical and constraints, from a snapshot of ``22c2dd9``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r014 (no ECO)
     - r015
   * - setup WNS at SS
     - -58.7 ps (52 endpoints)
     - -27.8 ps (1 endpoint, u_lane3/sts_fault[5] into the counters)
   * - output setup at SS
     - met
     - -22.3 ps (h2c_out[309])
   * - shift hold at SS, FF
     - -15.0, -35.7 ps (68, 242 endpoints)
     - -3.0, -11.9 ps (7, 19 endpoints)
   * - receive-data hold at SS
     - -235.8 ps ('tool:' row)
     - -235.7 ps ('tool:' row)
   * - slew pins over 320 ps at SS
     - 430
     - 105 (h2c stage-to-out_data nets)
   * - clock slew at TT
     - 115.9 ps, 13 pins
     - passes
   * - port skew at SS
     - 80.4 ps, 272 registers
     - 62.3 ps, 6 registers
   * - core mean, spread (flow report)
     - 609.2 ps, 121.3 ps
     - 602.9 ps, 95.8 ps

What is still wrong, and why:

- The full re-route of the shift session moved setup by 48 ps from the functional session's estimate. The
  one failing endpoint is a lane output (sts_fault[5] of lane 3) into the top's counters.
- The leaf buffers that the ECO puts next to far registers make those registers later. h2c_out[309]'s
  register sits behind eco_leaf_810565 (87 ps), launches 62 ps after the mean, and so fails output
  setup and port skew. The buffer belongs next to the leaf driver, where it would only strengthen the long
  net.
- The 105 slew pins are the h2c pipe's nets from the stage registers to the out_data registers, about
  150 um along the column on an INVx1. The functional session read one violator on the routed wires
  of run r014, and the new route made these nets slower. Repair there needs a slew margin.

Whole sign-off
--------------

The whole run (``signoff run signoff/rsfec_top.toml -j 10 --record``, from a snapshot of ``eb66ef9`` with
this layout and the lane's run of r016) took 1 hour 45 minutes, most of it in DRC::

    PASS  drc          3 of 3 items passed, 6210 s
            note: the deck ran on 293 of the die's 1464 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail rsfec_lane: build/signoff/rsfec_lane/report.json says OPEN
    SIGNOFF OPEN rsfec_top (not signed off): 24 passed; open: slack, clocks, electrical, constrained, levels

Every miss is a pending row. The checks that failed in run r013 on the first ECO's dropped router patches
(routing, DRC, LVS) pass, as do IR (1.20% VDD, 1.00% VSS, with the lanes loaded), power (277.6 mW), rtl,
equivalence, gate-level simulation, crossings and the bench. DRC ran the deck on the 293 windows that the
command drew out of 1,464, so four fifths of the die were not checked by this run. The mutant run caught
96.7% and 85% with the same four survivors as run r013 (17, 93, 104, 110). The receive-data hold stays a
'tool:' row at -235.7 ps after this second try.

The project's own checks on this layout (``build/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush
     - PASS, 16 chains, 5,241 flops
   * - floorplan
     - PASS
   * - SLVT share
     - PASS, 0.24% in total (top 1.88%, lane 0.13%)
   * - IR sum
     - PASS, 1.618% on VDD, 1.544% on VSS
   * - flat timing
     - FAIL, func setup -80.3 ps (ring configuration into lane 3, through the lane's input hold buffers),
       shift hold -90.0 ps (scan inputs into lane 0's chains; -189.3 ps in run r013), core spread 141.6 ps at
       SS (158.0 ps), transmit clocks 325.6 ps against 350 ps
