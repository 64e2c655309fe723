# The router's own settings, sourced by every layout stage after the constraints

# Crosstalk buffers
# Its repairs sharpen the edges of nets that run into or over hardened blocks against noise
# from their neighbours (RSZ-9972), which no limit of the specification asks for. At the top
# that took about 11,600 buffers in 10,500 nets (run top-r5). set_signoff_aim -off and
# -coupling 1 left them in, since these cures need no aim; noise_cures 0 ends them too.
set_signoff_parts -noise_cures 0

# Hold repair
# Without -hold_missed_only, hold repair also pads ends that already meet the margin but lie
# near it. With margins of 6 to 10 ps on top of the 8 ps uncertainty, that padding took
# about 1,800 buffers in one pass at the top for 86 ends that missed (run top-x3).
set ::hold_repair_options {-hold_missed_only}
