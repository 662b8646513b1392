# spares that the plan must not use: name, then the reason
spare_c33_nand2_0 the router left end-of-line spacing faults at its output and B pins, between the held wires of uncorrectable_seen[0]'s output and the flip-flops around it
