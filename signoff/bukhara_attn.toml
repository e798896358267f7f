include = ["signoff/bukhara_attn.limits.toml", "signoff/bukhara_attn.bumps.toml"]
design = "design.json"

[vars]
bank_slow = ""
bank_typical = ""
bank_fast = ""
bank_lef = ""
bank_gds = ""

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

# The bank's views are named on the command line (-D bank_slow=... and the others): the placed
# abstract for an early run, and for a whole run each corner's routed view, the routed bank's
# abstract and its GDS. Left empty, the bank is a black box.
[[macro]]
name = "attn_bank"
lib = { slow = "$bank_slow", typical = "$bank_typical", fast = "$bank_fast" }
lef = "$bank_lef"
gds = "$bank_gds"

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

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "outside resets, each taken by a sync_2ff in its own domain, and apb_rst_n also by u_apb_active_sync in the clk domain"

# Main to APB status levels
# u_mbist.bist_sel is the BIST run register, which also drives mbist_busy.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.main_active_q", "u_apb.engine_busy_q", "u_apb.desc_error_q", "u_mbist.bist_sel", "u_mbist.mbist_done"]
reason = "levels that leave the main domain from flops and enter a sync_2ff in the APB domain"

# Four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_request", "u_apb.clear_request", "u_apb.start_ack", "u_apb.clear_ack"]
reason = "request and acknowledge of the START and DESC_ERROR clear handshakes, each a flop into a sync_2ff on the other side"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_apb.start_outcome"]
to = ["u_apb.outcome_accepted"]
reason = "the outcome has no reset and changes only at the clock edge at which start_ack rises; it is sampled only while start_request and start_ack_sync are high, and after a main reset no request is answered until the APB side has seen MAIN_ACTIVE low"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
to = ["u_apb.fail_map"]
reason = "the map has no reset, is loaded with the rise of mbist_done and holds until the next accepted start; it is captured once mbist_done_sync is high with no START handshake in flight"
