# Mangerite-ALT, one beam's coded photon-counting altimeter processor.
# Flat block in IHP SG13G2. Figures are the specification's targets.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 2.5

# Signals on Metal1 to Metal5, block grid up to TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 17.40
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["clk_ts"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift at 20 MHz on all three clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# West photon port, timed against the forwarded clk_ts at the pin
[[timing.port]]
name = ["ph_*"]
modes = ["func"]
input_ns = [0.4, 4.5]
against = "pin"

# East record port
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]

# North AXI4-Lite port, interconnect across the die
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]

# Tracking update within 4,200 cycles of the buffer swap at 32 lanes and P = 2,048,
# that is at most 104 cycles beyond the update's passes of P/4 cycles each
[[goal]]
figure = "bench_update_cycles"

[[goal]]
figure = "update_overhead_cycles"
value = "bench_update_cycles - bench_update_passes * bench_period_bins / 4"
max = 104

# One photon per clk_ts cycle sustained through the workload, none lost
[[goal]]
figure = "bench_lost_photons"
max = 0

# Outline at 53% utilization, 3:2 wide: the frozen design's final cells (808,054 um2)
# and SRAMs (753,162 um2) over 0.53 give a core of about 2,102 x 1,401 um; with the
# block's pin and supply margin the die is about 3,022,000 um2
[[goal]]
figure = "die_area_um2"
max = 3025000
