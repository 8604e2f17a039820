# the top module's macros, crossings, inserted logic and allowances, the
# same in the block and in the derivative at both speed grades

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
scheme = "qualified"
from = ["u_regport.hold_address", "u_regport.hold_data", "u_regport.hold_write"]
reason = "request fields loaded under the port's idle register, which a port reset only lowers, and held from the request's rise until the acknowledge is seen low; the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core.read_data"]
to = ["u_regport.reg_rdata"]
reason = "the core's read data has no reset and loads under one register's enable, which a core reset only lowers, a core cycle before the acknowledge rises; it is held from then until the request is seen low, through a core reset too; the register side loads it on the synchronized acknowledge, whose synchronizer only the register side's reset clears"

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
