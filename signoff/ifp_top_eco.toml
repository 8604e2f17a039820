# Revision 0x02 of the top: the metal-only change of eco/ on the base's
# routed top (mk/eco.mk). The partition is the base's. The static IR drop is
# fed at the points that scripts/ir_sources.tcl finds.
include = ["signoff/ifp_top.limits.toml", "signoff/ifp_top_sources.toml"]
name = "ifp_top-eco"
design = "$build/eco/src/designs/ifp_top.json"

# another build folder: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco/ifp_top/synth/synth.v"
def = "$build/eco/ifp_top/metal.def"
gds = "$build/eco/ifp_top/metal.gds"

# The change moves pins of placed cells and connects spare cells in metal
# alone, so every cell of the base stays, unchanged and in its place.
[frozen]
start = "$build/ifp_top/eco.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only change on the base's routed top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change list's 299 nets (the moved pins' old and new nets, the used
# spares' nets, the tie nets that lost loads, the wires that crossed the
# used spares on Metal1 and Metal2), the router's repairs beside them, and
# the 76 new nets: 466 were counted on the change's first layout.
[[goal]]
figure = "nets_rerouted"
max = 500

[[mode]]
name = "func"
sdc = ["constraints/ifp_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_top_eco_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "ifp_partition"
lef = "$build/ifp_partition/views/ifp_partition.lef"
gds = "$build/ifp_partition/eco.gds"
lib = { slow = "$build/ifp_partition/views/ifp_partition_slow.lib", typical = "$build/ifp_partition/views/ifp_partition_typ.lib", fast = "$build/ifp_partition/views/ifp_partition_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sensor_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sensor_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode hands each reset pin straight to its domain's flops for scan"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.u_core.acknowledge"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "the synchronized core reset also clears the register side's acknowledge synchronizer, through a synchronizer of its own on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_address", "u_regport.hold_data", "u_regport.hold_write"]
reason = "request fields held from the request's rise until the acknowledge is seen low; the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core.read_data"]
to = ["u_regport.reg_rdata"]
reason = "the core's read data is held until the acknowledge is seen low; the register side loads it on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arlen", "m_axi_arsize"]
reason = "every read is one beat of 16 bytes in an INCR burst, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "reg_addr[0]", "reg_addr[1]"]
reason = "reads are single beats, so RLAST carries nothing, and register addresses are word aligned with bits 1:0 ignored"

# the GDS stage draws metal and active fill, so the kit's density rules apply
[decks]
density = true
