include = "signoff/attn_bank.limits.toml"
design = "designs/attn_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/attn_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/attn_bank.sdc"]

[files]
synth = "build/attn_bank/1_2_yosys.v"
odb = "build/attn_bank/6_final.odb"
gds = "build/attn_bank/6_final.gds"

# Port budgets of the partition, derived in the flow notes (Implementation flow, section Bank port budgets)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

# Hand-off views and their hold offsets, committed by make update-handoff-views and compared with
# the copies of those just built that make writes into build/handoff before the bank's sign-off
[[rebuilt]]
committed = "handoff/attn_bank.lef"
built = "build/handoff/attn_bank.lef"

[[rebuilt]]
committed = "handoff/attn_bank_SS.lib"
built = "build/handoff/attn_bank_SS.lib"

[[rebuilt]]
committed = "handoff/attn_bank_TT.lib"
built = "build/handoff/attn_bank_TT.lib"

[[rebuilt]]
committed = "handoff/attn_bank_FF.lib"
built = "build/handoff/attn_bank_FF.lib"

[[rebuilt]]
committed = "handoff/attn_bank_hold_offsets_SS.txt"
built = "build/handoff/attn_bank_hold_offsets_SS.txt"

[[rebuilt]]
committed = "handoff/attn_bank_hold_offsets_FF.txt"
built = "build/handoff/attn_bank_hold_offsets_FF.txt"
