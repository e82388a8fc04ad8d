include = ["signoff/dbs.limits.toml", "signoff/dbs.power.toml"]
design = "design.json"
patience = 4
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/dbs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dbs/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dbs/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched into 16 chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
stages = 2
reason = "Each reset port is asynchronous to the block and enters a two-stage synchronizer on its own clock, which synchronizes both assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "In scan test the synchronizers are bypassed so that the ports drive the resets directly, and the tester holds both resets steady while it shifts"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are word aligned, and the interface ignores address bits [1:0]"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[2*]", "s_axil_wdata[3*]", "s_axil_wstrb[3]"]
reason = "No register holds a bit above 17, so write data bits [31:18] and the byte enable of bits [31:24] are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[19]", "s_axil_rdata[22]", "s_axil_rdata[25]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "No register holds a bit above 17, and the block identifier 0x0DB50100 is 0 in these bits, so they read 0 at every offset"
