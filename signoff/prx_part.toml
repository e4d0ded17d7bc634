include = "signoff/prx_part.limits.toml"
design = "designs/prx_part.json"

[files]
synth = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/1_2_yosys.v"
odb = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/6_final.odb"
gds = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/6_final.gds"

# MACROS
# The SRAMs use the bench's own functional model, which also loads the workload's preload images.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# The partition alone at its own ports, from its reset, handshakes and BIST
[[extra_bench]]
top = "prx_part_tb"
files = ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
         "tb/prx_part_tb.sv"]
plusargs = ["+test=part_resets", "+test=part_traffic", "+test=part_bist", "+test=part_bist_sweep",
            "+test=part_detector", "+test=part_robbed"]
timescale = "1ns/1ps"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prx_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_part.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prx_part.mbist.sdc"]

# PORT BUDGETS
# Every partition port is registered at its pin, and the top drives each
# input from a register of its own, so each side of the boundary gets 40% of
# the period and the wires between them the rest.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the top's synchronized reset, retimed again inside the partition"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held at 0 in the functional and BIST modes"

# POWER
[power]
workload = "test=workload,preload=preload,preload_ns=6000"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
