# Pattern slice sign-off, derivative of 1,024 positions

include = "signoff/nfa_slice.limits.toml"
design = "designs/nfa_slice_p1024.json"
name = "nfa_slice_p1024"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/nfa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_slice.shift.sdc"]

# Port budgets
# Every slice port is registered on both sides. Of the 694 ps period the spine's
# side takes 400 ps and the slice's side 274 ps, 20 ps of which is uncertainty.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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

[files]
synth = "build/nfa_slice_p1024/synth/synth.v"
def = "build/nfa_slice_p1024/final.def"
gds = "build/nfa_slice_p1024/final.gds"
