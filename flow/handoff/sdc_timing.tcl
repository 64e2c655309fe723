# Flat timing of the block under one mode SDC at one corner, for the SDC hand-off and its check
source flow/handoff/session.tcl

load_block [setting HANDOFF] [setting PARTITION_MODULE]
read_block_constraints [setting SDC]
record_timing [setting RECORD]
