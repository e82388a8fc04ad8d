# Settings that both levels share: the base block (dbs) and the block after
# the metal-only ECO of release 1.3 (dbs_eco)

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
names = ["s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "No register holds a bit above 17, so write data bits [31:18] and the byte enable of bits [31:24] are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[19]", "s_axil_rdata[22]", "s_axil_rdata[25]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "No register holds a bit above 17, and the block identifier (0x0DB50100 in the base, 0x0DB50101 after the metal-only ECO) is 0 in these bits, so they read 0 at every offset"

[[coverage.exclude]]
module = "dbs_fft_twiddle"
text = ["5'd11:", "5'd13:", "5'd16:", "5'd17:", "5'd19:", "5'd20:", "5'd22:", "5'd23:", "5'd24:", "5'd25:", "5'd26:", "5'd27:", "5'd28:", "5'd29:", "5'd30:", "5'd31:"]
reason = "The first twiddle takes exponents n3 (k1 + 2 k2) with n3 up to 7 and k1 + 2 k2 up to 3, the second 4 m3 (q1 + 2 q2) up to 12, so these exponents never occur. The table still lists all 32 entries."

[[coverage.exclude]]
module = "dbs_sincos"
text = ["default: quarter"]
reason = "Both table indices are at most 64 (j and 64 - j with j from 0 to 63), so the 7-bit position never exceeds 64"

[[coverage.exclude]]
module = "dbs_clutter_lock"
text = ["$signed({1'b0, CENTROID_LIMIT});"]
reason = "A positive centroid reaches at most 15 bins (3,840 of the 4,095 limit), because the largest signed Doppler bin is 15. Only a negative centroid (all power in bin -16) can clamp, and the corners run covers that arm."

[[coverage.exclude]]
module = "dbs_reset_sync"
text = ["test_mode ? rst_in_n"]
reason = "test_mode is held at 0 in the func mode that the testbench runs, and the scan shift simulation drives the bypass"
