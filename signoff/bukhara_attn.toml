include = "signoff/bukhara_attn.limits.toml"
design = "design.json"

[vars]
bank_slow = ""
bank_typical = ""
bank_fast = ""

[[mode]]
name = "func"
sdc = ["constraints/bukhara_attn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bukhara_attn.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bukhara_attn.sdc"]

[files]
synth = "build/bukhara_attn/1_2_yosys.v"
odb = "build/bukhara_attn/6_final.odb"
gds = "build/bukhara_attn/6_final.gds"

# Budgets for the modes that the specification leaves open, as the constraints set them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["fill_*", "desc_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The bank's timing views are named on the command line (-D bank_slow=... and the others): the
# placed abstract for an early run, each corner's routed view for a whole run. Left empty, the
# bank is a black box.
[[macro]]
name = "attn_bank"
lib = { slow = "$bank_slow", typical = "$bank_typical", fast = "$bank_fast" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/bench_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/bench_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/bench_fault_pkg.sv", "models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside resets, each taken by a sync_2ff in its own domain"
