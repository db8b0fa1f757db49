Runs
====

Each row is a run that decided something. Slack is setup at SS with ideal clocks unless the stage is later.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r001
     - 11f1c36
     - lane, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 79,016 lane cells, 15,206 top cells
   * - r002
     - 11f1c36
     - lane
     - detailed placement
     - +118.1
     - 0
     - not run
     - 0
     - not run
     - 24,607 core
   * - r003
     - b4efc3d
     - top
     - detailed placement
     - -6.3
     - -6.3
     - not run
     - 0
     - not run
     - 143,762 die
   * - r003
     - eda3eef
     - lane
     - detailed placement
     - +85.5
     - 0
     - not run
     - 0
     - not run
     - 25,758 die
   * - r004
     - 1e937f0
     - lane
     - detailed route, final, GDS
     - -19.2 (SS, extracted)
     - -75.5
     - +4.2 (FF, sign-off)
     - 0
     - 0
     - 13,257 cells, 25,758 die
   * - r005
     - 88e7cad
     - top
     - clock tree (trial)
     - not timed
     - 
     - -129 before repair (FF)
     - 
     - not run
     - 
   * - r006
     - 1e937f0
     - lane
     - sign-off run
     - -8.9 (SS)
     - -9.3
     - -70.3 (shift, SS)
     - 0
     - 0 (kit deck)
     - 13,257 cells, 25,758 die
   * - r007
     - 9b7fda8
     - lane
     - global route
     - +8.8
     - 0
     - +16.0 (FF)
     - 0
     - not run
     - 12,342 placed
   * - r008
     - 71bf0de
     - lane
     - detailed route, final, views
     - -19.0 (SS, flow's extraction)
     - -203.7
     - +15.9 (shift, global route)
     - 0
     - 0 router markers
     - 13,448 cells, 25,758 die
   * - r009
     - e8bba0b
     - top
     - global route (trials)
     - +0.4
     - 0
     - +8.9 (FF)
     - 0
     - not run
     - 601.344 x 239.760 die
   * - r010
     - b6a6d7a
     - lane
     - sign-off run
     - -19.0 (SS)
     - -203.7
     - -21.3 (shift, FF)
     - 0
     - 0 (kit deck)
     - 13,352 cells, 25,758 die
   * - r011
     - fab3cdd
     - top
     - sign-off run, stopped after routing
     - -100.6 (SS)
     - -1,267
     - -235.6 (receive ports, SS)
     - 0
     - not finished
     - 601.344 x 239.760 die
   * - r012
     - 7bb0d5b
     - top
     - sign-off run without drc, lvs and the function checks
     - -112.8 (SS)
     - -4,322
     - -235.6 (receive ports, SS)
     - 0
     - not run
     - IR 5.64% (VDD), 601.344 x 239.760 die
   * - r013
     - 7bb0d5b with the first ECO stage
     - top
     - post-route ECO, whole sign-off run
     - -115.8 (SS)
     - -1,248
     - -235.5 (receive ports, SS)
     - 0
     - 15,548 minimum-area markers (patches dropped)
     - IR 5.67% (VDD)
   * - r014
     - c7a4203
     - top
     - sign-off run without drc and the function checks, no post-route ECO
     - -58.7 (SS)
     - -1,428
     - -35.7 (shift, FF); -235.8 (receive ports, SS)
     - 0
     - not run; LVS passes
     - IR 1.19% (VDD), 0.94% (VSS)
   * - r015
     - 22c2dd9 (layout), eb66ef9 (sign-off)
     - top
     - post-route ECO with column balance and lane scan padding, whole sign-off run
     - -27.8 (SS)
     - -50.1
     - -11.9 (shift, FF); -235.7 (receive ports, SS)
     - 0
     - 0 (kit deck, 293 of 1,464 windows)
     - IR 1.20% (VDD), 1.00% (VSS)
   * - r016
     - c85ada3
     - lane
     - sign-off again on the layout of r010 (OPEN); ECO stage's shift session killed (out of memory)
     - -19.0 (SS); +6.0 estimated after the ECO's first session
     - -203.7
     - -21.3 (shift, FF)
     - 0
     - 0 (kit deck)
     - 13,352 cells, 25,758 die
   * - r017
     - 22c2dd9 with three ECO settings changed (not adopted)
     - top
     - post-route ECO trial on the routed top of r014; sign-off of timing, clocks and electrical only
     - -17.6 (SS)
     - -25.9
     - -12.5 (shift, FF); -235.7 (receive ports, SS)
     - 0
     - not run
     - clock slew 164.5 ps at TT on 15 pins (fails)
   * - r022
     - eb4897b, 47503b3 (layout), 4a5b223 (trial)
     - top
     - probe of r021's route; h2c registers spread; detailed route, final stage without the ECO, whole sign-off (SIGNOFF FAIL: clocks; open: slack, electrical, constrained, levels); trial of a setup bound for shift-hold repair to global route
     - -345.5 (SS, final); -370.8 after the global-route stage's shift session (-116.0 with the bound)
     - -22,570 (sign-off)
     - -148.1 (func FF, 512 of them the 'tool:' receive bits), -87.2 (shift FF)
     - 0
     - 0 (kit deck, 305 of 1,525 windows)
     - route 2,277 s at 8 threads, 10.7 GB; core skew 283.1 ps (final stage)
   * - r021
     - 8e49fee with the top flow edits of 8c401db, on run r018's lane views
     - top
     - rebuilt from synthesis: four tries through placement, two to global route; detailed route not finished in the session
     - +20.1 (SS, global route, func session only; -654.5 after the shift session, read in r022); scan_out -12.2 against the 800 ps bound through the lane's view
     - 0
     - +9.6 (FF), +18.2 (shift)
     - 0
     - not run
     - core mean 585.5 ps, ring 588.2 ps (skew 53.0, 69.8) at global route
   * - r020
     - 1651472 (ECO), 4139217 (sign-off)
     - lane
     - post-route ECO on r018's layout (withdrawn: tx_clk setup -111.2); r018's layout signed off again, OPEN
     - +7.5 (SS, r018 layout); -111.2 tx_clk after the ECO
     - 0
     - -17.8 (shift, FF) on r018's layout; +11.2 after the ECO
     - 0
     - 0 (kit deck, 56 of 276 windows)
     - ECO route 9,445 s at 8 threads, 19.5 GB
   * - r019
     - 8907f09 with the top flow edits of 8e49fee, on lane views from the rebuilt lane's placement
     - top
     - two trials to global route (T: clocks on M4 to M7; T2: clocks held to M4 and M5)
     - +19.1 (SS, T2), one snapshot read at -36.5 against the 800 ps crossing bound
     - not read
     - +9.3 (FF, T2)
     - 0
     - not run
     - clock mean 14 ps from estimate to global route (T2), 35 ps (T)
   * - r018
     - ead05d9 to 78b5aed (layout), b7412c1 (sign-off)
     - lane
     - rebuilt from synthesis with flops kept; detailed route, final stage without the ECO, whole sign-off run (FAIL, see the record)
     - +7.5 (SS)
     - 0
     - -17.8 (shift, FF); -2.9 (shift, SS)
     - 0
     - 0 (kit deck, 56 of 276 windows)
     - 26,008 die, 13,664 cells; IR 0.362%
   * - r023
     - c470d02
     - top (trial, interim lane view)
     - global route
     - +5.3 (SS, global route)
     - 0
     - shift -37.6 (SS/FF)
     - 0
     - not run
     - core skew 42.8 ps
   * - r024
     - 723f29a (layout kept); e179bc0 (second build, dropped)
     - lane
     - rebuilt from synthesis to the final stage and views; a second build with the shift-tree balance and chain tails
     - +3.5 (SS, final stage); second build -7.0
     - 0
     - shift -7.6 (FF), -15.7 (SS), own probe; second build -33.6 (FF)
     - 0
     - not run here (sign-off in r025)
     - 26,008 die, 13,758 cells
   * - r025
     - 502ac89 (configuration), 723f29a (layout)
     - lane
     - whole sign-off run of r024's layout (FAIL on a stale pending row; OPEN on shift hold after its removal)
     - +9.8 (SS)
     - 0
     - -7.6 (shift, FF); -3.0 (shift, SS)
     - 0
     - 0 (kit deck, 56 of 276 windows)
     - 26,008 die, 13,662 cells; IR 0.364%
   * - r026
     - d185329 (layout), 74ad369 (sign-off configuration)
     - top
     - rebuilt from synthesis on r024's lane views, routed, post-route ECO, final stage, views; whole sign-off run (FAIL on stale pending rows, see the record)
     - -18.1 (SS, 4 h2c inputs); scan_out[12] -4.3
     - -42.0
     - shift passes; func only the 512 receive bits ('tool:')
     - 0
     - 0 (kit deck, 305 of 1,525 windows)
     - 145,477 die; core clock 527.6 to 588.8 ps
   * - r027
     - b22f714, be25790 (ECO), 7b0ea05 (top trial)
     - lane, top
     - lane post-route ECO with each input's shift repair bounded by its functional slack (two runs, one result, withdrawn); top trial from global placement on its views, checked by signoff --only slack,electrical
     - lane tx_clk -63.5 (15 tx_data inputs); top trial -13.5 (8 h2c inputs)
     - lane -285.6
     - lane shift +2.9 (FF); top trial shift -7.5 (FF, 13 h2c inputs)
     - 0
     - not run
     - top trial core clock 554.0 to 633.4 ps; slew 1 pin
   * - r028
     - 723f29a (lane layout), 82d1add (top layout), 82d1add (sign-off configuration)
     - lane, top
     - lane final stage again from its routed database (ECO off), whole sign-off OPEN; top from global placement on those views with the new post-route ECO, whole sign-off (FAIL on stale slew rows, see the record)
     - lane +9.8; top -27.6 (SS, 1 endpoint); scan_out[12] -4.1
     - top -27.6
     - lane shift -7.6 (FF); top shift passes, func only the 512 receive bits ('tool:')
     - 0
     - 0 (kit deck; lane 56 of 276, top 305 of 1,525 windows)
     - 145,477 die; core clock 554.8 to 644.6 ps; slew 2 pins
   * - r029
     - e58f3ae
     - lane, top
     - release 1.0: ``make signoff`` and ``make handoff`` from a clean checkout, both levels rebuilt from synthesis (same final DEFs as runs r024 and r028); lane SIGNOFF OPEN, top SIGNOFF OPEN, hand-off PASS (40 files)
     - lane +9.8; top -27.6 (SS, 1 endpoint); scan_out[12] -4.1
     - top -27.6
     - lane shift -7.6 (FF); top shift passes, func only the 512 receive bits ('tool:')
     - 0
     - 0 (kit deck; lane 56 of 276, top 305 of 1,525 windows)
     - 145,477 die; core clock 554.8 to 644.6 ps; slew 2 pins
   * - r030
     - e58f3ae with trial changes (not kept)
     - lane, top
     - trials beside the release: top with the snapshot pulse registered (from synthesis) and with buffer-only shift repair (from the tree); lane ECO with the func round only (re-route), each checked by signoff --only or the flow's final stage
     - top -71.2 (6, cfg_spacing into lane 3) and -51.4 (42, flow); lane +21.4
     - 
     - top shift -18.7 (FF, 41 h2c inputs); lane shift -12.6 (FF, 62) and -7.1 (SS, 42)
     - 0
     - not run
     - top slew 154 pins and port skew 58.1 ps in the first trial
   * - r031
     - 1aa9d32 (lane), 3b58e1b (top); reverted
     - lane, top
     - sign-off of both levels (working build): transmit padding five ahead of its multiplexer, chain tails, rx_data shift margin; top south channel's M2 and M3 adjusted by 0.9
     - lane -11.6 (12 cd_data); top -1.7 (2 h2c inputs; snapshot path passes)
     - 
     - lane shift -23.5 (FF, 52); top shift -9.7 (FF, 9)
     - 0
     - top 1 (M4 spacing in the channel)
     - top slew 105 pins; scan_out rows pass
   * - r032
     - aa94168 (lane flow)
     - lane
     - sign-off of the lane in its own checkout: every transmit padding buffer ahead of the multiplexer
     - +10.8
     - 
     - shift -3.3 (FF, 1 endpoint: scan_in[14] chain head); SS and TT pass
     - 0
     - 0 (kit deck, 56 windows)
     - 26,008 die; top not rebuilt on it
   * - r033
     - fd1cb27 (lane), 2e0ea1c (top)
     - lane, top
     - sign-off of both levels (working build, from synthesis) on the repaired RTL: loss codeword whole, receive-reset fillers dropped, ring reads of registers without reset
     - lane +0.5; top -24.4 (5, snapshot path); tx_data output -144.8 (512, counted from the port)
     - 
     - lane shift -1.4 (FF, 1 chain head); top shift -6.6 (FF, 7 h2c), func FF -16.8 (223 cw_ of lane 0)
     - 0
     - 0 (both levels)
     - lane 26,008 die, 2 slew pins; top 145,477 die, 65 slew pins
   * - r034
     - 3d30e4e (lane), a40d7f5 (flow)
     - lane
     - lane from synthesis on the queued receive restart, to global route; the shift round's slew repair on a trial of run r033's top
     - lane +26.1 at global route
     - 
     - 
     - 0
     - not run
     - trial top: 0 slew pins after the shift round's re-route (73 before)
   * - r035
     - acf977f (RTL), 930ccc8 (flow)
     - lane, top
     - sign-off of both levels from synthesis: restart pairs, lock realignment, ring commands during a core reset
     - lane +2.7; top -42.9 (73, h2c inputs)
     - 
     - lane +1.5 (FF); top passes beside the receive bits' 'tool:' rows
     - 0
     - 0 (both levels)
     - lane 26,396 die (over the 26,300 goal); top 147,150 die, 74 slew pins
   * - r036
     - acf977f (RTL), 05739cd (lane flow), 62f9238 (top flow)
     - lane, top
     - sign-off of both levels: lane outline to the nearest grid step, top trim stage after the ECO
     - lane +7.3 (SIGNOFF PASS); top -26.2 (3, lane 3's SPACING registers)
     - 
     - lane +6.9 (FF); top shift -25.4 (FF, 59 h2c inputs), func FF beside the receive bits -8.2 (10)
     - 0
     - 0 (both levels)
     - lane 26,008 die; top 145,477 die, 2 slew pins
   * - r037
     - acf977f (RTL), f2f40f1 (top flow)
     - top
     - sign-off of the top from run r036's ECO database: trim timed as sign-off times it, flavour stage
     - top +8.3
     - 
     - top shift +3.7 (FF), func FF beside the receive bits +17.2
     - 0
     - 0
     - top 145,477 die, 0 slew pins
   * - r038
     - fc83b7d (RTL), 712f1b4 (lane flow), 3783899 (top trial)
     - lane, top trial
     - sign-off of the lane: filler count in the realign cycle, lane slew stage; a top trial on the lane before it
     - lane +10.9 (SIGNOFF PASS); trial top -48.2 (5, ring node into lane 3)
     - 
     - lane +8.4, shift +3.8 (FF); trial top shift -8.6 (FF, 12 h2c inputs)
     - 0
     - 0 (lane)
     - lane 26,008 die
   * - r039
     - fc83b7d (RTL), 3d3e5e9 (top flow)
     - top
     - sign-off of the top on run r038's final lane: hold padding and partial skew in the trim, setup and port-skew swaps
     - top +10.5
     - 
     - top shift +15.1 (FF), func FF beside the receive bits +2.7
     - 0
     - 0
     - top 145,477 die, 0 slew pins
   * - r040
     - e8ca7e4 (RTL), 1b4fd96 (flow)
     - lane trial, top trial
     - trials on a superseded RTL: a locked lane loses lock on a new spacing, slew stage with resizing, trim column balance
     - lane +14.2; top +11.8
     - 
     - lane +9.5 (FF); top shift +14.8 (FF), func FF beside the receive bits +0.3
     - 0
     - 0 (both levels, router)
     - lane 26,008 die; top 145,477 die, 0 slew pins
   * - r041
     - dc9154e (RTL), 3e26ba6 (flow)
     - lane
     - detailed route, not ended (constant nets repaired on the global route, slew stage buffers, lane flavour stage; not reached)
     - +25.7 (global route)
     - 0.0
     - +16.0 (FF, global route)
     - 0
     - 537 router markers after iteration 18
     - 80,166 cells after synthesis
   * - r042
     - dc9154e (RTL), 54a5077 (flow)
     - lane
     - lane sign-off, SIGNOFF PASS on 8ff3ac4 (no second constant-net repair at global route; slew stage buffers a net that read above the limit)
     - +12.1 (final)
     - 0.0
     - +15.9 (FF, global route); shift +8.5 (FF, flavour stage)
     - 0
     - 0 (router, after the route and the slew stage's re-route)
     - 80,166 cells after synthesis
   * - r043
     - dc9154e (RTL), 713bce1 (flow)
     - top
     - top on run r042's lane, SIGNOFF OPEN on bd5a0ee on the 'tool:' rows alone (flavour stage's slew mends laid out); flat timing's core spread at FF 97.5, shift hold through the hierarchy -31.8 (SS) and -24.6 (FF) on transmit outputs
     - +11.5 (sign-off, SS)
     - 0.0
     - shift +4.0 (FF), func FF beside the receive bits +3.1
     - 0
     - 0 (router, after the route and both re-routes)
     - top 145,477 die, 0 slew pins (304.2 worst)
   * - r044
     - dc9154e (RTL), f28f1ac (flow)
     - top
     - trial, not signed off: each transmit port's padding fitted to its func setup; sign-off's slack, electrical and clocks run fails one slew pin (wire21671/A 346.8); flat shift hold +15.6 (SS) and -11.7 (FF, lane 0's ev_ outputs), core spread at FF 89.9
     - +29.1 (SS, slack run)
     - 0.0
     - flat shift -11.7 (FF)
     - 0
     - 0 (router, after the route and both re-routes)
     - 1 slew pin (346.8)
