# Arabis-FCTX: the specification's limits for the block, RTL to GDS on ASAP7
kind = "block"
kit = "asap7"
cells = 156000                 # ceiling: twice the planned 78,000 instances

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[timing]
max_delay_ns = 0.692           # crossings and asynchronous inputs: one link_clk period

# CLOCKS: FUNCTIONAL AND AT-SPEED CAPTURE
[[timing.clock]]
name = "link_clk"
modes = ["func", "capture"]
period_ns = 0.692              # 57.8 Gb/s / 40 = 1.445 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "link_occ"
modes = ["func", "capture"]
period_ns = 0.692
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_occ"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# CLOCKS: SCAN SHIFT
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "link_occ"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_occ"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "fc*"                   # FC-1 transmit, four ports
modes = ["func", "capture"]
input_ns = [0.0, 0.310]        # ready and credit return arrive 310 ps after link_clk
output_ns = [0.0, 0.292]       # valid 400 ps after link_clk: 692 - 400
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fabric_*"              # fabric link, far neighbor
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# MACRO POWER FOR STATIC IR DROP
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

# THROUGHPUT
[[goal]]
figure = "bench_intake_rate_pct"   # FIGURE intake_rate_pct from the workload run
min = 99

# OUTLINE
# Frozen with the RTL: 270 x 135 um, 2:1, from 63% starting utilization over
# the notched core. The figure is the outline's bounding box, notch included.
[[goal]]
figure = "die_area_um2"
max = 36450
