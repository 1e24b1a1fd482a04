# Cuts chain 3 from its scan input by tying the input buffer of scan_in[3] low
s/\.A(scan_in\[3\])/.A(1'b0)/
