# ==============================================================================
# ofdm_evm.toml: sign-off configuration of the ofdm_evm block
# ==============================================================================

include = ["signoff/ofdm_evm.limits.toml", "flow/power_sources.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ofdm_evm_common.sdc", "constraints/ofdm_evm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ofdm_evm_common.sdc", "constraints/ofdm_evm_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets, each released through a two-register synchronizer on its own clock"

# ---------------------------------------------------------------- scan
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped in at floorplan and chained after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk tree to the aclk tree"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are whole words, so the byte-address bits are ignored (interface specification, section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb"]
reason = "every write is a full word and WSTRB is ignored (interface specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a field in these bits (interface specification, section 2.3)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose low bits are both 0 (interface specification, section 2.1)"

# ---------------------------------------------------------------- hand-off views
# The committed views are those that make views wrote from the final
# database of the closing run; the GDS, netlist and parasitics are only built.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/flow/views/*.sdc"

# ---------------------------------------------------------------- decks
# The kit's extra DRC rules take over an hour on this core (the first
# routed GDS, runs/first_route.rst); a release leaves them out above
# 10,000 cells, and so does the everyday run.
[decks]
extra_rules = false

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
