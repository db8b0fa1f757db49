r025 Lane sign-off of run r024's layout
======================================

``signoff run signoff/rsfec_lane.toml -j 6 --record`` on the layout of run r024 (flow of ``723f29a``, the
configuration of ``502ac89``), 1,458 s beside the top's post-route ECO. Verdict::

    SIGNOFF FAIL rsfec_lane (not signed off): 25 passed; failed: electrical; open: slack; not applicable:
    frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row rsfec_lane:electrical:slew/*: remove the row
    OPEN  slack        28 of 30 items passed
          fail hold/shift/SS: -0.003049 ns, rx_data[2] to u_frontend.u_rx_fifo.entry_word[130]_reg/D; 11 of 21478 endpoints
          fail hold/shift/FF: -0.007554 ns, u_tx_fifo.entry[412]_reg/QN to u_tx_fifo.tx_data[28]_reg/D; 33 of 21478 endpoints

The only failure is the stale pending row: the four slew pins on ``test_mode`` of run r018 are gone, since
placement now repairs that net with its case lifted (``723f29a``), so the row was removed from
``signoff/pending``. With it gone the run reads OPEN on the two shift hold rows, which were rewritten with
this run's figures (``-3.0 ps`` on 11 endpoints at SS, ``-7.6 ps`` on 33 at FF, against -2.9 ps on 23 and
-17.8 ps on 117 in run r018). The run was not repeated after the edit.

Passing: register matching (rtl), design, bench, coverage, crossings, equivalence, gate-level simulation
(22 items), LVS (metal and vias traced to the cells' pins; the kit has no device deck), DRC (56 of 276
windows drawn, 23,776 markers in 13 rules that stock blocks break too, not judged), routing, grid, IR (VDD
0.364%, 2.55 mV; VSS 0.354%), power (39.09 mW), clocks (16 of 16), constrained (19 of 19), sdc,
exceptions, corners, parasitics, placement, structure, size and goals (die 26,008 um2 against 26,300).

Figures written to ``runs/signoff.csv``: setup +9.8 ps (run r018: +7.5), hold -7.6 ps (the shift row),
power 39.09 mW, cell area 13,662 um2, wire 669,741 um.

Mutants: 90% of all (27 of 30) and 85% of the control set (17 of 20), the same six survivors as runs r016
and r018 (6, 16, 27, 92, 102, 108), each argued in the README's table.
