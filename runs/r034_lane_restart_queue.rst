r034 Lane on the queued receive restart, to global route
========================================================

The lane was laid out again from synthesis on the RTL of ``3d30e4e`` with the flow of ``a40d7f5``, in a
build folder of the working copy (4 threads, detailed route 8). At the time of this record it had reached
detailed routing. No detailed route, final stage, view or sign-off of it exists yet, and the top was not
laid out.

Cause and change
----------------

**Two receive resets shared one transmit restart.** The lane timed every transmit restart with one
countdown, which a later event reloaded. A second receive reset within about 100 ns of a release therefore
took over the first one's restart, the first reset's gap reached the transmit buffer while it read, and the
buffer underflowed and refilled. A probe in ``test=receive`` (a second reset of 1 to 4 edges 3 to 27 receive
words after each of the 32 releases, the watch moved to the second reset's first word) failed at the first
pair on the RTL of run r033::

    BENCH FAIL lane 0 status 000000b0 at 1468.300 ns: transmit underflow reported after the rx reset of 3
    edges released at 1035.234 ns

Repair: when a new event reloads the countdown while it times a receive restart, that request moves into a
one-bit delay line of D - 1 stages and is raised at its own time. On the repaired RTL the probe sent the
first word after every second release with no underflow. The lane gained 132 flops (10,917 against 10,785).

A first version (``44843c4``) queued a pending lock gain's request as well. ``test=offsets`` then failed in
episode 22, where a receive reset follows a lock gain by 63 ns: the lock gain's restart came 37 ns before
the reset's own, and the words of the lock codeword between them were lost (``bits 2048 to 2175 of lock
codeword 188 never came out deskewed``). A lock gain's pending request therefore gives way to a later
receive restart as before, and ``test=offsets`` passes again (``3d30e4e``). A lane run on ``44843c4`` was
stopped in detailed routing, where one violation had stood from the 30th to past the 49th iteration.

**Flow.** In shift the lane now times ``tx_data`` from the scan_clk port (``aefbf2b``), so that its shift
repair no longer puts hold buffers on the transmit outputs. Run r033 had about 200 ps of them on each bit,
and the top's transmit output setup read -144.8 ps. The shift repair reads ``scan_in`` at -140 ps (the chain
head ``scan_in[14]`` read -1.4 ps at FF in run r033), and repair_design keeps a 30% slew margin (two
key-equation start repeaters at 322.4 ps in run r033). The transmit multiplexer's scan input may be padded
in shift (``a40d7f5``), but this run added no buffer (below).

Results to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - r033 (``fd1cb27``)
     - r034 (``3d30e4e``)
   * - core_clk setup at global route
     - +24.2 ps
     - +26.1 ps
   * - rx_clk and tx_clk setup at global route
     - 525.8 ps, 224.9 ps
     - 520.6 ps, 208.7 ps
   * - shift hold after the repair
     - \+16.0 ps
     - \+16.0 ps
   * - clock means core, rx, tx
     - 447.7, 376.9, 388.3 ps
     - 433.4, 375.8, 378.6 ps
   * - global route overflow
     - 0 (821,333 um)
     - 0 (818,975 um)

The worst transmit path is the read pointer's fanout tree into ``tx_data[7]``. The shift-tree step
measured the transmit registers at 350.5 ps (SS) and 235.0 ps (FF) against the core registers' 500.2 ps and
298.6 ps. At FF only 23.6 ps of room is left above the 40 ps lead, less than one buffer's assumed 30 ps, so
no padding went in::

    SHIFT TREES reference u_core_clock_mux
    SHIFT TREES u_tx_clock_mux: 0 padding buffers

The lane's own shift checks count ``tx_data`` from the pin and do not see this. Flat timing at the top
counts the top's transmit ports from the top's mean scan edge, so those outputs can miss shift hold there
by up to the 150 ps (SS) and 64 ps (FF) lead, less the clock-to-output delay. That check has not been run on
this lane.

Trial of the top's ECO change
-----------------------------

The shift round of the post-route ECO, with its new slew repair on the fresh global route and the top's
30 ps shift hold margin, was run once on run r033's func-round database (``8_eco.func.odb``) into a scratch
folder. The slew repair took 85 pins over the limit on the global route to 0, the re-route ended with 0
violations, and the session then read 0 slew or capacitance violators against run r033's 73::

    ECO slew on the global route: 0 pins over the limit, 85 before repair
    ECO route violations 0
    ECO after (shift, routed again): SS setup -330.4 hold 53.6 ps; FF setup -0.5 hold 20.9 ps; slew and
    capacitance violators 0; scan_clk mean 770.0 ps

The 30 ps margin added 1,801 cells in that round (run r033: 315). Neither the final stage nor sign-off was
run on the trial's database.

Not run
-------

- The lane's detailed route, final stage, views and sign-off, and the whole top.
- Flat timing, the Gray-bus check and the other own checks on this lane.
