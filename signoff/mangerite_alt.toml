# Mangerite-ALT, flat block
include = ["signoff/mangerite_alt.limits.toml", "signoff/mangerite_alt.sources.toml"]
design = "design.json"

# clk_cfg comes from the same root as clk_core at half its rate, rising edges aligned at the ports
related_clocks = [["clk_cfg", "clk_core"]]

# The database to judge; -D layout=filled times the filled copy of the fill measurement
[vars]
layout = "final"

[files]
synth = "build/mangerite_alt/synth.v"
odb = "build/mangerite_alt/$layout.odb"
gds = "build/mangerite_alt/final.gds"

# One SDC for both modes; it reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/mangerite_alt.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mangerite_alt.sdc"]

# Port drive and load, one for every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports in functional mode carry no data and get half of their chain's clock period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift, every port within 10 ns of its clock at the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers sit at 4-byte offsets, so the low address bits are ignored, and no register field reaches above bit 27"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Photon FIFO between clk_ts and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ph_fifo.write_gray", "u_ph_fifo.read_gray"]
reason = "Gray write and read pointers of the photon FIFO, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ph_fifo.store"]
reason = "FIFO words, read by clk_core only once the synchronized write pointer shows them written"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_ts_n"]
modes = ["func"]
reason = "asynchronous resets, each released by its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_ts_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, and the tester holds every reset inactive"

[power]
mode = "func"

# The update must not move by a cycle against release 1.2 (5,700 cycles at P = 2,048 and
# 5,706 at P = 2,047 in its bench)
[[goal]]
figure = "bench_update_cycles"
min = 5700
max = 5700

[[goal]]
figure = "bench_update_cycles_p2047"
min = 5706
max = 5706

# Release 1.4 adds spares that draw leakage only, so power stays within 0.3 mW of release
# 1.3's 22.77 mW (run r22) on the same workload, and the slack margins stay release 1.3's
[[goal]]
figure = "power_mw"
min = 22.47
max = 23.07

[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Hand-off views of the release layout, committed beside their generators
[[rebuilt]]
committed = "views/*.lef"
built = "build/mangerite_alt/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/mangerite_alt/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/mangerite_alt/views/*.sdc"
