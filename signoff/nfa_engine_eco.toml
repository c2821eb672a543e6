# Engine top level sign-off, ECO revision at 1.5 GHz

include = "signoff/nfa_engine.limits.toml"
design = "design.json"
name = "nfa_engine_eco"

[vars]
slice = "build/nfa_slice_eco/abstract"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/eco/period.sdc", "constraints/nfa_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/period.sdc", "constraints/nfa_engine.shift.sdc"]

# Ports without a budget in the functional mode
# Clocks, the core reset and scan ports only need their driver and load here. Scan inputs carry no functional data, so their token budget of 50 ps only keeps every endpoint constrained, and scan outputs get a token output delay of 20 ps.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The fabric reset is released synchronously to hclk, as AHB-Lite requires, and has the bus's budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "nfa_slice"
lef = "$slice/nfa_slice.lef"
gds = "build/nfa_slice_eco/final.gds"
lib = { slow = "$slice/nfa_slice_slow.lib", typical = "$slice/nfa_slice_typ.lib", fast = "$slice/nfa_slice_fast.lib" }
report = "build/signoff/nfa_slice_eco/report.json"

# Inputs that the interface leaves unread

[[allow]]
what = "unread_input"
names = ["ahb_addr[16]", "ahb_addr[17]", "ahb_addr[18]", "ahb_addr[19]", "ahb_addr[20]", "ahb_addr[21]",
  "ahb_addr[22]", "ahb_addr[23]", "ahb_addr[24]", "ahb_addr[25]", "ahb_addr[26]", "ahb_addr[27]",
  "ahb_addr[28]", "ahb_addr[29]", "ahb_addr[30]", "ahb_addr[31]"]
reason = "the slave decodes ahb_addr[15:0] and ignores the upper bits, since the fabric's decoder selects the engine by ahb_sel"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot"]
reason = "bursts are served as single transfers, and protection is ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only ahb_trans[1] tells an active transfer from IDLE and BUSY"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset port, which clears the core and port reset synchronizers at once and is released on clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
reason = "the slave learns of the core's reset through a two-stage synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_core_regs.acknowledge"]
reason = "the request and acknowledge levels of the AHB-Lite crossing, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "loaded only while the request is low and the slave is out of reset, so they stand still from the request's rise until the core has answered, across a fabric reset too; captured through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_ok", "u_core_regs.response_rdata"]
reason = "loaded only in the access's last core cycle before the acknowledge rises, and never by a reset, so they stand still from that rise until the request is seen low again; the slave takes them only once it sees the synchronized acknowledge and drops the request at that edge, so no load, a core reset's included, meets its sampling"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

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
start = "build/nfa_engine/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

[files]
synth = "build/nfa_engine/synth/synth.v"
def = "build/nfa_engine_eco/final.def"
gds = "build/nfa_engine_eco/final.gds"
