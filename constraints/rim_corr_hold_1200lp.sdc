# Correlator partition of release 2.1, hold budgets of the inputs (ps), read by both modes
# Release 2.0's budgets, and part_id's as rst_n's. The top ties each partition's index to a
# constant, so it never changes once the core runs. With no budget, its three port registers
# took two hold buffers each, and the deeper mean clock arrival of release 2.1's lane gate
# left them less than a cell's delay between hold at FF and setup at SS.
array set early_of {
    rst_n 48
    part_id 48
    xrd 18
    xbq 28
    ld 20
    seq 25
}
