include = "signoff/prx_top.limits.toml"
design = "designs/prx_top.json"

# The top holds the four partitions' layouts, so layout checks take several
# times the partition's.
patience = 3

[files]
synth = "build/flow/prx_top/results/ihp-sg13g2/prx_top/base/1_2_yosys.v"
odb = "build/flow/prx_top/results/ihp-sg13g2/prx_top/base/6_final.odb"
gds = "build/flow/prx_top/results/ihp-sg13g2/prx_top/base/6_final.gds"

# MACROS
# The SRAMs use the bench's own functional model, which also loads the workload's preload images.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "prx_part"
lef = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/prx_part.lef"
gds = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/6_final.gds"
lib = { slow = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/prx_part_slow.lib", typical = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/prx_part_typ.lib", fast = "build/flow/prx_part/results/ihp-sg13g2/prx_part/base/prx_part_fast.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave without bursts tells NONSEQ from SEQ by nothing it does, so only HTRANS[1] (a transfer or not) is read"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prx_top.mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after global placement"

# CROSSINGS
# Names are those of the final netlist's registers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tdm_rst_n"]
reason = "each port reset is asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_tdm_reset.second"]
reason = "the highway's synchronized reset enters the core domain through a synchronizer of its own and acts synchronously there"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held at 0 in the functional and BIST modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray*", "u_ingress_fifo.read_gray*", "u_tdm_ingress.discard_gray*", "u_ingress_fifo.write_bin[4]", "u_ingress_fifo.read_bin[4]", "u_tdm_ingress.discard_count[15]"]
reason = "Gray-coded FIFO pointers and discard count, each bit synchronized into the other domain; a Gray code's top bit equals the binary top bit, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.clear_request", "u_ingress_fifo.u_clear_sync.sync_out", "u_mbist_ctrl.core_ready"]
reason = "FIFO clear request and its acknowledge, and the core-ready bit into the highway and hclk domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge", "u_reg_bridge.core_idle", "u_prx_regs.irq"]
reason = "register bridge handshake, its core-idle bit and the interrupt level"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_start", "u_mbist_ctrl.done"]
reason = "BIST start from the TAP and the done bit back into tck"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].stored"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_address", "u_reg_bridge.held_wdata", "u_reg_bridge.held_write", "u_reg_bridge.core_rdata"]
reason = "bridge request and response fields, held from the request toggle until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.part_fail", "u_mbist_ctrl.ring0_fail", "u_mbist_ctrl.ring1_fail"]
reason = "fail bits settle a cycle before done rises and are captured by the TAP only with done"

# POWER
[power]
workload = "test=workload,preload=preload,preload_ns=6000"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Feed points from the core ring, five per net on each of the north and south
# edges, as flow/top_power_sources.tcl writes them into power_sources.txt for
# this floorplan. A new floorplan needs them copied again.
sources.VDD = [
  ["TopMetal2", 357.46, 2307.76],
  ["TopMetal2", 1012.37, 2307.76],
  ["TopMetal2", 1667.28, 2307.76],
  ["TopMetal2", 2322.19, 2307.76],
  ["TopMetal2", 2977.10, 2307.76],
  ["TopMetal2", 357.46, 39.76],
  ["TopMetal2", 1012.37, 39.76],
  ["TopMetal2", 1667.28, 39.76],
  ["TopMetal2", 2322.19, 39.76],
  ["TopMetal2", 2977.10, 39.76],
]
sources.VSS = [
  ["TopMetal2", 357.46, 2332.96],
  ["TopMetal2", 1012.37, 2332.96],
  ["TopMetal2", 1667.28, 2332.96],
  ["TopMetal2", 2322.19, 2332.96],
  ["TopMetal2", 2977.10, 2332.96],
  ["TopMetal2", 357.46, 64.96],
  ["TopMetal2", 1012.37, 64.96],
  ["TopMetal2", 1667.28, 64.96],
  ["TopMetal2", 2322.19, 64.96],
  ["TopMetal2", 2977.10, 64.96],
]
