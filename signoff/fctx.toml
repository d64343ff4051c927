include = "signoff/fctx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fctx.v"
def = "build/flow/place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after the first placement"

# PORTS AND CLOCKS THAT THE LIMITS LEAVE OPEN
# The parent clocks keep running in shift, where they clock the controllers'
# trigger synchronizers, so they keep their functional figures.
[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 0.692
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# The functional interfaces keep their budgets in shift.
[[timing.port]]
name = "fc*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.292]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fabric_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Outside shift the scan ports are bounded by set_max_delay alone.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
load_ff = 4.0

# Clock, reset and test pins are driven like the data pins.
[[timing.port]]
name = "link_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "fab_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
