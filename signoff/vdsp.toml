include = "signoff/vdsp.limits.toml"
design = "design.json"

# Flat block of about 34,000 cells and eight macros
patience = 4

# A trial on an earlier stage names its database, for example -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
# Placement swaps in scan flops and stitches eight chains between the scan ports, which
# the RTL declares and leaves open.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement"

# CONSTANT AND UNREAD PORTS
# The AXI master uses four kinds of transaction with fixed attributes, as the interface
# document gives them in its section on transactions.
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awburst", "m_axi_arcache", "m_axi_awcache",
         "m_axi_arprot", "m_axi_awprot", "m_axi_arqos", "m_axi_awqos",
         "m_axi_arlock", "m_axi_awlock", "m_axi_arsize", "m_axi_awsize"]
reason = "every transaction is an INCR burst of 8-byte beats with cache 0011, prot 0, qos 0 and lock 0"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]"]
reason = "every address is 8-byte aligned, and wstrb selects the bytes of a store"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_wlast", "m_axi_awid"]
reason = "every write is a single beat with ID 2"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]",
         "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arid[1]"]
reason = "reads are I-cache refills (ID 0, two beats) or D-cache refills (ID 1, one beat)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "only write-through stores and write-backs write, all with ID 2, so responses return in order"

# CLOCK-DOMAIN CROSSINGS
# clk and cfg_clk have no fixed phase. Control bits cross through two-flop
# synchronizers, pulses as toggles, and counter and status words are held in their
# own domain until the other side has seen the toggle that announces them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "core reset, sampled as data in clk, so that it is asserted and released on clock edges through the three-flop chain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "ring reset, sampled as data in cfg_clk and asserted and released on clock edges through its three-flop chain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_ring_reset_clk.stage1"]
reason = "ring reset, sampled as data in clk for the clk side of the ring synchronizers, so that it changes the core's inputs only on clk edges"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.port_stage2"]
reason = "port enable, which clears the stream handshake flops one edge before the core reset"

# In the shift mode the reset synchronizers pass the port straight through (scan_mode
# selects rst_in_n in vdsp_core_reset and vdsp_reset_sync), so that the tester drives
# every flop's reset from the pin. This entry comes first in that mode only.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the shift protocol holds both resets released for the whole shift, so no reset edge meets a shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_ack", "u_counters.status_request", "u_exec.u_decode.sticky_nx",
        "u_exec.u_decode.write_error", "u_ring.ctrl_copy_back", "u_ring.ctrl_halt",
        "u_ring.ctrl_reset_vector", "u_ring.ctrl_resume", "u_ring.snapshot_request",
        "u_ring.status_ack"]
reason = "levels and toggles between the ring and the core, each through two flops. The reset vector loads only while the core is in reset and the cache mode also while it is halted and for two cycles after, and the constraints keep the bits of one write within two cycles of each other, so both are whole before use"

[[crossing]]
scheme = "qualified"
from = ["u_counters.hold_bundles", "u_counters.hold_cycles", "u_counters.hold_dmisses",
        "u_counters.hold_imisses", "u_counters.hold_macs", "u_counters.hold_stalls",
        "u_counters.status_halted", "u_counters.status_addr", "u_counters.status_cause"]
reason = "counter snapshot and halt status, held in clk until the ring has synchronized the toggle that announces them"

# HAND-OFF VIEWS
# The LEF abstract and the timing models of make handoff are committed in views/ (make
# views). Each rebuild is compared with them.
[[rebuilt]]
committed = "views/vdsp.lef"
built = "build/handoff/vdsp.lef"

[[rebuilt]]
committed = "views/vdsp_slow.lib"
built = "build/handoff/vdsp_slow.lib"

[[rebuilt]]
committed = "views/vdsp_fast.lib"
built = "build/handoff/vdsp_fast.lib"

# POWER
# Release 1.1 draws at most 135 mW at the typical corner on the sign-off workload, 16%
# below release 1.0 (160.5 mW, of which 58.8 mW in the clock network).
[[goal]]
figure = "power_mw"
max = 135
