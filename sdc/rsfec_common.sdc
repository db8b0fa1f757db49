# CORNER
# Sign-off reads the SDC once per corner and names it. The flow loads the slow and fast corners in one
# session, so without a name it takes the bounds of both.
set corner_role flow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    switch -glob -- [string toupper $::env(SIGNOFF_CORNER)] {
        SS* - WC* { set corner_role slow }
        TT* - TC* { set corner_role typical }
        FF* - BC* { set corner_role fast }
    }
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TYPICAL-ONLY MACRO
# fakeregfile_128x64 has a TT view alone. Its delays and checks are scaled by the kit's own TT-to-SS and
# TT-to-FF cell ratios, measured on DFFHQNx1 clock to QN (20 ps slew, 2.88 fF): 1.461 rise and 1.497 fall
# at SS, 0.721 and 0.716 at FF. Gates measured 1.32 to 1.46 and 0.70 to 0.79, so the flop's worst arc is
# taken (1.50 and 0.71) and the 5% OCV is applied on top. A larger hold requirement is the pessimistic one,
# so the early check derate is not below 1.10 either.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
    switch -- $corner_role {
        slow    { lassign {1.575 0.900 1.575 1.575} delay_late delay_early check_late check_early }
        typical { lassign {1.100 0.900 1.100 1.100} delay_late delay_early check_late check_early }
        fast    { lassign {1.100 0.674 1.100 1.100} delay_late delay_early check_late check_early }
        default { lassign {1.575 0.674 1.575 1.575} delay_late delay_early check_late check_early }
    }
    set_timing_derate -late $delay_late -cell_delay $typical_only
    set_timing_derate -early $delay_early -cell_delay $typical_only
    set_timing_derate -late $check_late -cell_check $typical_only
    set_timing_derate -early $check_early -cell_check $typical_only
}

# BUDGETS
set crossing_bound 800         ;# longest delay on a crossing or an asynchronous input
set core_period 941.1
set lane_share 0.35            ;# of a core period, for a lane's side of a core-domain bus

# PORT DRIVERS
# Left out while a block's timing views are written, because write_timing_model adds the driver's delay
# to every arc of the view.
set port_drivers [expr {!([info exists ::env(WRITE_TIMING_VIEWS)] && $::env(WRITE_TIMING_VIEWS))}]
set port_driver BUFx4_ASAP7_75t_R

# SIGN-OFF SESSION
set signoff_session [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
