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

# PORTS THAT THE INTERFACE LEAVES UNUSED
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the APB slave has no wait states, so apb_pready is always 1 (Bukhara-ATTN interface, section Top ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[5]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only bits 0 (START), 4 (MBIST_REFUSED clear) and 6 (DESC_ERROR clear) of a write are defined; the others are ignored (Bukhara-ATTN interface, section MBIST_CTRL and STATUS_CLEAR)"

[[allow]]
what = "unread_input"
names = ["desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]"]
reason = "a descriptor defines only bits 63:60 (opcode), 17:16 (bank) and 4:0 (valid count); the other bits are ignored (Bukhara-ATTN interface, section Descriptor)"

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

# Scan data outside shift
# scan_in is a false path in func and mbist, so the check takes it for an asynchronous input.
# It reaches only SI pins and the banks' scan_in pins, and scan_en is held at 0 by case
# analysis in these modes (make scan-enable), so no flop captures it.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan data, selected only while scan_en is high, which case analysis holds low in func and mbist"

# Main to APB status levels
# u_mbist.bist_sel is the BIST run register, which also drives mbist_busy into u_mbist_busy_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.main_active_q", "u_apb.engine_busy_q", "u_apb.desc_error_q", "u_mbist.mbist_done", "u_mbist.bist_sel"]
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
