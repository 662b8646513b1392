# laypnr's hold repair also pads ends that already meet the margin. On the
# global routes of the top with its spares it put 3,002 buffers on 308 ends
# whose worst hold was +7.8 ps, the north block ended with 3,737 hold
# buffers, and the detailed route left 31 violations among them.
# -hold_missed_only keeps the repair to the ends that miss the margin.
set hold_repair_options -hold_missed_only
