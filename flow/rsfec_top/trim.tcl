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
