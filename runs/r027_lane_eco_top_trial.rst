r027 Lane post-route ECO with a functional bound, and a top trial on its views
=============================================================================

The lane's shift hold (run r025: -7.6 ps at FF on 33 endpoints, the transmit buffer into ``tx_data``) is
the lane's last open timing item. Its cause is the lane's shift tree: ``scan_clk`` reaches the transmit
clock multiplexer last, so the transmit registers are clocked 82 ps after the core registers at FF. The
post-route ECO of run r020 closed it but put hold buffers on ``tx_data`` inputs, which the functional read
path from ``read_pointer`` shares, and took tx_clk setup to -111.2 ps. This is the fifth attempt.

Fix tried
---------

The ECO stage (``flow/common/eco_route.tcl``, commits ``b22f714`` and ``be25790``) was turned on for the
lane with two additions:

- The func round writes each register input's functional setup slack below 400 ps (6,772 endpoints). The
  shift round bounds every path into that input with ``set_max_delay`` so that its shift setup slack is the
  functional slack less 10 ps, reads every bound back (within 1.00 ps) and checks that no setup slack is
  left negative, because hold repair backs a buffer out only when the block's worst setup slack goes below
  zero. Output ports are left out.
- The func round lowers the lane's own bound on ``scan_out`` by the mean core insertion and 36 ps (to
  373.1 ps from the chain's last flop), because the top times each scan output through the lane's view,
  whose arc includes that insertion, against 800 ps (run r026: -4.3 ps on ``scan_out[12]``).

The ECO ran twice on the routed lane of run r024 (the first time with the bound on output ports too, whose
slack then read -521.6 ps because a port's bound counts no output delay). Both runs gave the same database.

::

    ECO before (func): SS setup 13.1 hold 18.9 ps; FF setup 153.6 hold 10.6 ps
    ECO scan outputs bounded to 373.1 ps from their flops (core insertion 390.9 ps)
    ECO after (func, estimated where changed): SS setup 30.1 hold 18.9 ps; FF setup 159.8 hold 16.0 ps
    ECO before (shift): SS hold -10.9 ps; FF hold -7.4 ps
    ECO shift repair bounded by functional setup less 10 ps on 6394 register inputs (247 bounds)
    ECO after (shift, routed again): SS hold 8.1 ps; FF hold 2.9 ps; slew and capacitance violators 0

    final stage, func SS:  core_clk -3.3 ps (6 cd_data inputs), tx_clk -63.5 ps (15, read_pointer[1] to tx_data)

Shift hold closed, but ``tx_data[118]`` lost 183 ps of func setup (+119.3 ps after the func round, -63.5 ps
after the shift round). A probe stopped after the shift round's repair read the bound on that input at 43.2
ps (109.0 ps before repair), so the repair kept its room on the session's estimates. The loss came between
those estimates and the routed wires: four BUFx2 on the path from ``read_pointer[1]`` (``hold22337`` to
``hold22340``), 40 to 56 ps each at SS once routed. The func round's 348 changes ran 252 s (3.8 GB), the
shift round with its full re-route 3,723 s (19.3 GB peak at 8 threads).

The lane stays final from its routed database (``ECO_rsfec_lane = 0``, commit ``b78a0a7``). The shift hold
row keeps run r025's figure and now lists five attempts. Turning the ECO off did not remake the lane's
final stage at first, because the switch was not an input of that stage. It is one now
(``hash/final_settings.txt``, ``82d1add``).

Top trial on these views
------------------------

The top was built again from global placement on the views of this lane with the changes of ``7b0ea05``
(padding at the clock multiplexers goes on as well as off, columns are never balanced before the mean, ECO
repeaters at most 100 um apart with a 30% slew margin). It was checked with ``signoff run --only
slack,electrical`` into a folder of its own, which is no sign-off.

::

    ECO before (func): SS setup -25.2 hold 40.4 ps; FF hold -15.4 ps; violators 316; core_clk mean 575.6 ps
    ECO CLOCK core_clk padding changed by 1 buffers, mean 598.3 ps against 595.0 ps
    ECO after (func, estimated where changed): SS setup 20.4 ps; FF hold 6.3 ps; violators 0
    ECO after (shift, routed again): SS hold 44.8 ps; FF hold 13.5 ps; slew and capacitance violators 1

    core_clk  5228 sinks, mean 594.0 ps, 554.0 to 633.4 ps (run r026: 562.4, 527.6 to 588.8)

.. list-table:: Top trial against run r026 (sign-off's slack and electrical checks)
   :header-rows: 1

   * - Item
     - r026
     - trial
   * - setup func SS
     - -18.1 ps, 4 endpoints (h2c_in)
     - -13.5 ps, 8 endpoints (h2c_in[11], h2c0 and h2c2 groups)
   * - output setup (scan_out)
     - -4.3 ps, 4
     - passes
   * - slew, pins over 320 ps at SS
     - 21 (worst 449 ps)
     - 1 (325.7 ps, an h2c out_data inverter)
   * - shift hold FF
     - passes
     - -7.5 ps, 13 (h2c_in[417])

The scan outputs close with the lane ECO's bound, and the slew repair holds. The h2c inputs stay between
func setup at SS and hold at FF: the func round's hold repair put a third HB4xp67 (120 ps at SS) on
``h2c_in[11]``, so the ECO's rounds now keep the delay cells barred (``4808ff7``). The flow's final stage
read -40.0 ps on the same input, because with both corners loaded the reference register that
``at_mean_arrival`` picks is one that fits both corners, later than the SS mean.
