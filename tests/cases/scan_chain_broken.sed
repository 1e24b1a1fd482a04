# Cuts chain 3 from its scan input by tying the first flop's scan data low
s/\.SCD(scan_in\[3\])/.SCD(1'b0)/
