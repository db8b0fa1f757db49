# HOLD BUFFERS OFF SETUP PATHS
# Run r035's h2c inputs missed func setup at SS by up to 42.9 ps while their shift hold at FF kept 45 to
# 118 ps and their func hold 62 to 136 ps, since each repair round padded them on estimated wires. The trim
# takes hold buffers off the paths below the setup target while both holds keep their margin. The target
# covers the trim's own re-route, which moved setup by up to 25 ps in the ECO's shift round.
set trim_setup_target_ps 30
set trim_hold_margin_ps 25
set trim_hold_limit_ps 400

# SLEW
# Run r035 read 0.498 ns of slew on a 198 um h2c column net and 0.45 ns on a scan-enable net strung along
# 105 um of an h2c column, both passed by the shift round's repair on its global route, whose estimates
# read such nets at half their extracted slew. Loads further than the span from their driver get a buffer
# for each span, and repair follows on the extracted wires.
# The margin covers the trim's re-route, which took a scan net driven by a register's QN from 228 to 329 ps
# in the run after r036 (20% had been kept).
set trim_slew_margin 30
# The kit's max_transition, the same on every pin of its cells, which sign-off checks.
set trim_slew_limit_ps 320
set trim_split_span_um 30.0
set trim_split_buffer BUFx4_ASAP7_75t_R

# USEFUL SKEW
# The snapshot command and the SPACING fields run from the ring node in the west strip to lane 3's column,
# about 500 um, in one core cycle (runs r028 and r029: -27.6 ps on the snapshot path). Their registers in
# that column take their clock later where the paths they launch have the room.
set trim_skew_buffer BUFx4_ASAP7_75t_L
# The target covers the re-route: after run r036 a SPACING register of lane 3 came out of the trim at
# +0.1 ps, where the trim's own figure had been above zero and so had taken no skew.
set trim_skew_target_ps 15.0
set trim_skew_stage_ps 27.0
set trim_skew_hold_stage_ps 15.0
set trim_skew_stages 3
set trim_skew_margin_ps 15.0

# HOLD PADDING
# Register inputs below a floor of hold at FF get one padding cell that brings them to the target. The targets
# cover the trim's own re-route of their nets (h2c_in[1] of the trial top on run r038's lane: -13.0 ps in the
# trim's figures, -11.4 ps after its re-route). The shift floor and target are 20 ps higher, because flat
# timing, which times scan shift through the lanes' netlists, reads the h2c inputs' shift hold 18.1 ps below
# sign-off (trial top, h2c_in[1] at FF: -26.7 against -8.6 ps), its clock mean taking in the lanes' registers.
set trim_pad_shift_floor_ps 25.0
set trim_pad_shift_target_ps 40.0
set trim_pad_func_floor_ps 5.0
set trim_pad_func_target_ps 20.0
# Cell, its delay at FF (the lesser of rise and fall) and at SS (the greater), smallest first, as printed by
# scripts/pad_cell_delays.sh (OpenSTA on the kit's liberty: a BUFx4 LVT driver, 20 ps input slew, 2 fF load).
set trim_pad_cells {
  HB1xp67_ASAP7_75t_R 21.2 46.3
  HB2xp67_ASAP7_75t_R 29.0 68.0
  HB3xp67_ASAP7_75t_R 37.6 93.6
  HB4xp67_ASAP7_75t_R 47.0 121.2
}
