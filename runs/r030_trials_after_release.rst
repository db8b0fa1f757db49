r030 Trials beside the release run: the snapshot pulse registered, buffer-only shift repair at the top, and the lane ECO without its shift repair
=================================================================================================================================================

Three trials ran in the build folder of the working copy while run r029 (release 1.0) ran from its clean
checkout. Each was niced below the release run and held off its detailed routes for memory. None of them is
in the release, and none of their changes to the top was kept.

Top trial 1: snapshot pulse from a register
-------------------------------------------

Run r028's one top setup miss (-27.6 ps at SS) is the ring node's snapshot decode, which reads the ring_up
synchronizer and crosses the die to lane 3's counters in one core cycle (570 ps of channel repeaters). The
trial registered the pulse in the ring node, so that the crossing starts at a flop, an RTL change whose reason
is that report::

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) snapshot <= 1'b0;
      else             snapshot <= ring_ok && (request_late[0] != snap_seen);
    end

The counters then copy their values two core cycles after ``snap_seen`` changes, while the acknowledgement
takes at least one ring cycle (10 ns) to reach the ring side. ``tests/unit/ring_node_tb.sv`` (96 trials, 186
snapshots), ``tests/unit/top_snapshot_tb.sv`` (168 trials, 256 snapshots at every lane, none without a
command), ``tests/unit/top_smoke_tb.sv`` and ``signoff run signoff/rsfec_top.toml --only lock,design,bench``
(all eleven bench runs) passed on it.

The top was built from synthesis on run r028's lane views (flow of ``e58f3ae``, 8 threads, 58 min) and
checked by ``signoff run --only slack,electrical,clocks`` into a folder of its own (622 s)::

    FAIL  electrical   slew/func/SS: 154 pins over; worst wire17475/A 0.7013 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.071167 ns, u_ring_node.cfg_spacing[2]_reg/QN to
                       gen_lane[3].cfg_spacing_q[2]_reg/D; 6 of 12830 endpoints miss
                       hold/shift/FF: -0.018671 ns, h2c_in[16] to u_h2c_pipe.stage[16]_reg/D; 41 miss
                       output_setup/func/SS: -0.004162 ns, scan_out[12] of each lane
    FAIL  clocks       port_skew/func/SS/core_clk: 0.05812 ns (at most 0.047055); 136 of 1088 over

The snapshot path passes. The new setup miss has one cause: the tree stage's shift-mode hold repair put an
HB4xp67 (119.2 ps at SS) on ``cfg_spacing[2]``'s output net, whose loads are the next chain flop's scan input
(``cfg_spacing[4]``, on the same leaf) and the functional inverter into the channel to lane 3. Without it the
path keeps about +48 ps. A new synthesis also moved the tree and the ECO's re-route: 154 slew pins and
136 port registers over the skew limit, where run r028 had 2 and none.

Top trial 2: buffers only in shift-mode repair
----------------------------------------------

On the placement of trial 1, from the tree stage, the delay cells stayed barred in the shift sessions (a
``repair_delay_cells`` switch in ``flow/rsfec_top/eco.tcl``). The flow's own figures (55 min)::

    shift hold after the tree:       -85.2 ps (run r028: -5.4 ps), after global route -17.3 ps (-38.5 ps)
    ECO after (shift, routed again): slew and capacitance violators 0 (trial 1: 160)
    final stage, SS setup:           -51.4 ps, 42 failing (h2c_in[512] and cfg_spacing into lane 3)

Buffers alone need more stages for the same hold, and the chains land on the same shared nets, so func
setup lost more than with the delay cells. Not signed off, not kept.

Both trials confirm what the top's pending setup row says: the top's shift-mode hold repair cannot see the
functional paths that share a scan flop's output, and each new placement moves which cross-die path pays
for it. A fix has to keep shift-mode hold buffers off nets with functional loads (a scan input taken on a
net of its own before repair, on flops whose output leaves the column), which was not tried here.

Lane trial: the ECO's func round alone
--------------------------------------

The lane's post-route ECO closed the top's ``scan_out[12]`` miss in run r027's trial with its func round
(scan outputs bounded by the lane's core insertion), and lost ``tx_data`` setup in its shift round's hold
repair. The trial kept the func round and let the shift round only route the block again (an
``eco_shift_hold_repair`` switch in ``flow/common/eco_route.tcl``, set to 0 for the lane), with
``ECO_rsfec_lane = 1``, on run r024's routed lane (8 threads for the route, niced, 5,173 s for the ECO,
19.3 GB peak)::

    ECO scan outputs bounded to 373.1 ps from their flops (core insertion 390.9 ps)
    ECO after (func, estimated where changed): SS setup 30.1 hold 18.9 ps; FF setup 159.8 hold 16.0 ps
    ECO shift-mode hold repair left out (eco_shift_hold_repair 0): re-route only
    ECO after (shift, routed again): SS hold -12.9 ps; FF hold -12.6 ps (run r024's route: -10.9, -7.4)

``signoff run signoff/rsfec_lane.toml --only slack,electrical,clocks`` into its own folder (885 s):
electrical and clocks PASS, setup +21.4 ps (run r029: +9.8 ps), but shift hold -7.1 ps at SS on 42
endpoints and -12.6 ps at FF on 62 (run r029: -3.0 ps on 11 and -7.6 ps on 33). The func round's 352 new
or resized cells and the full re-route moved the transmit tree and the receive buffer's inputs, so shift
hold got worse without any hold buffer taken away. The lane's views of this trial were not taken to the
top. Not kept: the switch and ``ECO_rsfec_lane`` stay as in the release.

What was learnt
---------------

- A top rebuilt from synthesis moves more than the change it carries: the shift-mode hold repair before
  routing puts its buffers on nets that functional paths share, and which cross-die path pays for it
  changes with each placement. Closing the top's setup row needs that repair kept off functional nets.
- The lane's full re-route after an ECO moves shift hold by several ps either way on its own; a lane ECO
  that closes shift hold must repair hold on the routed wires it ends with, which the flow's ECO can't do
  without routing again.
- Copying a build folder to another path does not carry its stages over: the content hashes are kept under
  paths that contain the build folder's name, so every stage is rebuilt. The first attempt of the lane
  trial (in a copied folder) was stopped at its tree stage for that reason.
