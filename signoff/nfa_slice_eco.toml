# Pattern slice sign-off, ECO revision at 1.5 GHz

include = "signoff/nfa_slice.limits.toml"
design = "designs/nfa_slice.json"
name = "nfa_slice_eco"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/eco/period.sdc", "constraints/nfa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/period.sdc", "constraints/nfa_slice.shift.sdc"]

# Port budgets
# Every slice port is registered on both sides. Of the 666 ps period the routed
# top's spine takes 360 ps to the slice inputs, 350 ps from its outputs and
# 430 ps from its event outputs, which cross the spine to the merge unit.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Workload
# The bench's runs keep the base's period, which the bench check asks for; the
# workload run whose activity gives power runs the core clock at the revision's.

[power]
workload = "test=workload +period_ns=0.666"

# The revision's period

[[goal]]
figure = "period_ns"
max = 0.666

# The routed base, of which the ECO only resizes, swaps, buffers and moves cells

[frozen]
start = "build/nfa_slice/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

[files]
synth = "build/nfa_slice/synth/synth.v"
def = "build/nfa_slice_eco/final.def"
gds = "build/nfa_slice_eco/final.gds"
