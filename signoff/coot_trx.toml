# Sign-off of the flat chip coot_trx
include = "signoff/coot_trx.limits.toml"
design = "design.json"
# The antenna check of the routed chip ran past its time-out
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/coot_trx/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Pad cells, beside the kit's standard cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/coot_trx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/coot_trx_shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_start/pad", "u_pad_in_ready/pad",
        "u_pad_interrupt/pad", "u_pad_ring_out/pad", "u_pad_scan_out_*/pad"]
reason = "The 10 pF board load is above the output pads' Liberty capacitance limit (2.1 pF at most), while their delay tables reach 10 to 30 pF; the pads are held to the SDC's load."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low."

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each hop of a scan chain from one clock domain to another passes a lockup latch (sg13g2_dllrq_1) on the launching register's clock, which holds the bit for half a cycle."

# Supplies enter at the bond pads of the core supply pads
# The centres follow the die, which follows the netlist until RTL freeze.
# These are the floorplan stage's lines "power sources:" for the die of
# 2,954.88 x 2,960.00 um (build/flow/2_floorplan.log); regenerate them the
# same way whenever the die changes.
[power]
sources.VDD = [["TopMetal2", 105.0, 1843.0], ["TopMetal2", 682.0, 2855.0], ["TopMetal2", 826.0, 105.0],
               ["TopMetal2", 1694.0, 105.0], ["TopMetal2", 1839.0, 2855.0], ["TopMetal2", 2849.0, 1843.0]]
sources.VSS = [["TopMetal2", 105.0, 1118.0], ["TopMetal2", 1260.0, 105.0], ["TopMetal2", 1260.0, 2855.0],
               ["TopMetal2", 2129.0, 105.0], ["TopMetal2", 2273.0, 2855.0], ["TopMetal2", 2849.0, 1118.0]]

# Asynchronous input and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["reset_n"]
modes = ["func"]
reason = "reset_n is asserted at once and released through one reset synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_fifo.u_fifo.*_gray", "u_core.u_*_fifo.u_fifo.*_binary[4]"]
reason = "Gray-coded FIFO pointers, each through sync_2ff; synthesis merges the top bit of each Gray count with its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_node.request", "u_core.u_reg_file.acknowledge"]
reason = "request and acknowledge levels of the register handshake between ring_clk and core_clk, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.interrupt", "u_core.io_hold_request", "u_core.u_reset_stream.chain[1]"]
reason = "interrupt level into io_clk, the soft stream reset into io_clk and the stream side's reset state back into core_clk, each a level through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.u_fifo.memory", "u_core.u_out_fifo.u_fifo.memory"]
reason = "FIFO words, written in the write domain and read only at addresses that the synchronised write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_node.request_address", "u_core.u_ring_node.request_data", "u_core.u_ring_node.request_write"]
reason = "register request held by the ring node from the request until it sees the acknowledge, sampled after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.reply_data"]
reason = "read data held by the register file while it raises the acknowledge, sampled by the ring node after the synchronised acknowledge"
