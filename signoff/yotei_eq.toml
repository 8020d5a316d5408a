include = "signoff/yotei_eq.limits.toml"
design = "designs/yotei_eq.json"

name = "yotei_eq-$variant"

# The shift power case is the variant shift:
#   signoff run signoff/yotei_eq.toml -D variant=shift -D power_run=test=shift \
#     -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
[vars]
variant = "func"
power_run = "test=workload"
power_mode = "func"
power_from = "drive_start_ns"
power_to = "drive_end_ns"

[files]
synth = "build/yotei_eq/1_synth.v"
odb = "build/yotei_eq/6_final.odb"
gds = "build/yotei_eq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yotei_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yotei_eq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/yotei_eq_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/yotei_eq_mbist.sdc"]

# The kit's own Liberty: the flow platform's copy writes max_capacitance as a
# quoted string, which the timer reads as 0 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# The delay line's macro, simulated only in the top's bench that tests this
# partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# held_positive and held_negative are a - b and a + b of the same
# operands, so their bit 0 is equal, and synthesis finds bit 10 of each
# equal to its bit 9, the sign. It keeps one flop for each such group.
[[retimed]]
registers = ["u_timing.held_positive[0]", "u_timing.held_positive[10]", "u_timing.held_negative[10]"]
reason = "synthesis merges held_positive[0] with held_negative[0] (a - b and a + b have the same bit 0) and bit 10 of each with its bit 9, of the same next state"

# every port has half the period on each side of the partition boundary
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.636]
output_ns = [0.0, 3.636]
driver = "sg13g2_buf_4"
load_ff = 22

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 22

# Power from the sustained workload's window, or from the random-fill shift
# run in the shift variant
[power]
workload = "$power_run"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
