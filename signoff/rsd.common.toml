# rsd sign-off settings shared by both revisions

[[mode]]
name = "func"
sdc = ["flow/rsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rsd_shift.sdc"]

# The flow's copy of the SRAM LEF adds ANTENNAGATEAREA to each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no sky130hd driver meets at the slow corner; sign-off holds them to the SDC design limit of 0.75 ns, and the flow to 0.15 ns"

# Both resets enter through reset synchronizers in their own domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each synchronized in its own domain; test_mode bypasses the synchronizers, so shift is left out"

# The bridge's request, the core's acknowledge and the core's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_core_reset.*"]
to = ["*u_*_sync*"]
reason = "two-flop rsd_sync instances (u_request_sync, u_ack_sync, u_core_reset_sync), named u_*_sync"

# Address, write data and read data held under the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_*", "u_regs.response_*"]
reason = "held by the bridge or the register file while the synchronized request or acknowledge selects it"

# Inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word addresses, so paddr[1:0] are ignored, and the only writable register bit is CONTROL bit 0 (REREAD_ENABLE); COUNTER_CLEAR acts on any write and reads no data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and chains are stitched by placement before the clock tree; the RTL ties scan_out low"

[[coverage.exclude]]
module = "rsd_row_solver"
text = ["default: begin"]
reason = "the solver state resets to STATE_IDLE and is only ever assigned one of its five named states, so the three unused codes of its three bits never occur"

[[coverage.exclude]]
module = "rsd_row_chien"
text = ["(list_total > 4'(LIST)) ? 3'(LIST)"]
reason = "a key's Lambda has a nonzero Lambda_0 and at most six higher coefficients, so a row has at most six roots among its 160 distinct positions and the root count never exceeds LIST"
