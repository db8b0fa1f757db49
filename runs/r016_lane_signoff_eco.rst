r016 Lane sign-off again, and the ECO stage on the lane
=======================================================

The lane's layout of run r010 was signed off again from a snapshot of commit ``c85ada3``, with the lane's
pending rows in place and ``--record``. Nothing in the lane changed, and its figures equal those in
``runs/signoff.csv``::

    SIGNOFF OPEN rsfec_lane (not signed off): 23 passed; open: rtl, slack, electrical
    PASS  mutants      2 of 2 items passed, 7231 s

DRC ran the deck on the 56 windows that the command drew out of the die's 276 (6,718 s). Every miss is one
of the lane's pending rows, so the top's ``levels`` check now reads OPEN for the lane and
no longer FAIL. The mutant run scored 90% (all) and 85% (control) with the bench of ``d94374c``, against
86.7% and 75% in run r010. Its six survivors (6, 16, 27, 92, 102, 108) were probed side by side with the
original logic over all nine bench runs, and none of them changes a top-level output in any run or in a
probe bench that forced mutant 6's reset coincidence. The README lists each with its reason.

The rtl check's register mismatch was traced to synthesis. ``synth`` merged the transmit buffer's
``write_pointer[3]`` into ``write_gray[3]`` (the 1,035 dependents fail), widened the key equation's theta
memory by 16 so that netlist ``theta[w][k]`` holds RTL ``theta[16w+k/10][k%10]``, merged the receive
buffer's ``resume_shift[0]`` into ``writing``, and folded 348 flops in all. Twenty-one netlist cones,
compared with the RTL's next-state functions with the merged names read back, were equal. A trial
synthesis that keeps bit-level flops (``memory -nordff -nowiden``, flops kept through ``synth``,
``-nofsm``) left 96 RTL flops without a same-named partner instead of 839, 95 of them constant bits, for
316 more flops and 1.1% more area. That change needs the lane built again from synthesis, and with it the
top.

The ECO stage ran on the routed lane (``make build/rsfec_lane/8_eco.odb ECO_rsfec_lane=1``) to measure it.
Its functional session took setup from -19.0 to +6.0 ps and FF hold from -1.5 to +16.0 ps by its estimate,
with 473 new or resized cells and the 15 slew violators repaired::

    ECO before (func): SS setup -19.0 hold 26.2 ps; FF setup 153.8 hold -1.5 ps; slew and capacitance violators 15
    ECO after (func, estimated where changed): SS setup 6.0 hold 33.5 ps; FF setup 153.8 hold 16.0 ps; ... violators 0

The shift session added 21 hold buffers (FF shift hold -22.1 ps before) and started the full re-route. It
was killed by the kernel's out-of-memory handler in the tenth pass, at 16.5 GB and 210 violations, while
the top's sign-off and a second top ECO ran beside it. It was not run again, because the lane is to be
built again from synthesis for the rtl check. Violations by pass were 40,156, 10,823, 9,747, 2,456,
1,169, 758, 474, 347, 310 and 268, so the lane's re-route converges far slower than the top's (12 passes).

Not run: the lane's final stage and sign-off after the ECO.
