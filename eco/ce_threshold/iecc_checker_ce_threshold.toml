include = "signoff/iecc_checker_ce_threshold.limits.toml"
design = "eco/ce_threshold/design.json"
patience = 4

[files]
synth = "build/iecc_checker_ce_threshold/synth.v"
odb = "build/iecc_checker_ce_threshold/final.odb"
gds = "build/iecc_checker_ce_threshold/final.gds"

[frozen]
start = "build/iecc_checker/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched into eight chains after it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_control_regs.u_lite_run_sync.first_stage_reg"]
modes = ["func"]
reason = "lite_rst_n reaches only the first of the two lite_clk flops without asynchronous clear that make the lite run signal"

[[allow]]
what = "constant_output"
names = ["axi_rresp[0]", "csr_bresp[0]", "csr_rresp[0]"]
reason = "every response is OKAY (2'b00) or SLVERR (2'b10), so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "requests are whole 64-byte lines, so the byte offset is not read; control accesses are whole words, and no register field reaches above bit 25"

# ECO GOALS
# Derived in doc/specification.rst (Change 1, ECO figures).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 558

[[goal]]
figure = "nets_rerouted"
max = 3500
