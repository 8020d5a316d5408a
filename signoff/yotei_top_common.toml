# Sign-off settings of the top shared by release 1.0 and release 1.1

patience = 4

# aclk is clk divided by two outside the block with rising edges aligned, and
# the tester drives the five scan clocks at one period with fixed offsets.
# Both groups keep a fixed phase, and the SDC times the paths between them.
related_clocks = [
  ["aclk", "clk"],
  ["scan_clk_top", "scan_clk_eq0", "scan_clk_eq1", "scan_clk_eq2", "scan_clk_eq3"],
]

# The shift power case is the variant shift:
#   signoff run signoff/yotei_top.toml -D variant=shift -D power_run=test=shift \
#     -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
[vars]
variant = "func"
power_run = "test=workload"
power_mode = "func"
power_from = "drive_start_ns"
power_to = "drive_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/yotei_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yotei_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/yotei_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/yotei_top_mbist.sdc"]

# The kit's own Liberty: the flow platform's copy writes max_capacitance as a
# quoted string, which the timer reads as 0 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The kit's own Liberty: the flow platform's copy writes max_capacitance as a
# quoted string, which the timer reads as 0 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Each copy counts with the power of the partition's own run of the same
# power case. Without report, the top's functional run (R12) took the
# partition's shift-case figure (25.08 mW for 53.6 mW).
[[macro]]
name = "yotei_eq"
lef = "build/yotei_top/yotei_eq/yotei_eq.lef"
gds = "build/yotei_eq/6_final.gds"
report = "build/signoff/yotei_eq-$variant/report.json"
lib = { slow = "build/yotei_top/yotei_eq/yotei_eq_slow.lib", typical = "build/yotei_top/yotei_eq/yotei_eq_typ.lib", fast = "build/yotei_top/yotei_eq/yotei_eq_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Register port
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset inside a 32-bit register, every register sits on a 4-byte boundary"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "protection and write strobes are ignored, every write writes the whole register"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable bit above 15, and unused bits read 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "outside reset pins, each taken by a reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["capture"]
reason = "scan mode replaces each reset synchronizer's output with its raw pin, which the tester holds still through the capture pulses"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST clears the test access port and its status synchronizers directly. It changes only with tck, like tms, and its recovery is timed against tck"

# Test access port
[[crossing]]
scheme = "synchroniser"
from = ["tap_request"]
to = ["u_tap_request_sync.stage1"]
reason = "MBIST request, a tck flop held until the core answers, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_status_sync[*].u_sync.d"]
to = ["g_status_sync[*].u_sync.stage1"]
reason = "MBIST status, levels that hold for many tck cycles, into one two-flop synchronizer a bit on tck"

# Port environment of every mode: the neighbours' drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports in the test modes, timed on scan_clk_top with the functional budgets
[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "servo_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "det_*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "s_axi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# Scan ports, a quarter of the group clock's period outside
[[timing.port]]
name = "scan_in*"
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]

# Test access port, on tck
[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

# Power from the sustained workload's window, or from the random-fill shift
# run in the shift variant
[power]
workload = "$power_run"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
