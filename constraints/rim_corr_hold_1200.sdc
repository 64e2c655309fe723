# Correlator partition of the 1.2 GHz grade, hold budgets of the inputs (ps), read by both modes
# An input's data changes no earlier than early_of after the mean clock arrival: half of the
# earliest change that flat timing of the grade's first layouts found at FF in any copy (run
# g1200-b1), in place of 0 ps. The path from a top register to a partition pin is the same in
# both modes, so shift keeps the same budgets.
array set early_of {
    rst_n 48
    xrd 18
    xbq 28
    ld 20
    seq 25
}
