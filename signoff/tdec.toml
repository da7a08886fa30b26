# ------------------------------------------------------------------------------
# tdec.toml    Sign-off configuration of the turbo decoder
# ------------------------------------------------------------------------------

include = ["signoff/tdec.limits.toml", "signoff/variant_$variant.toml", "signoff/power_sources.toml"]
name    = "tdec-$variant"
design  = "design.json"
patience = 4

[vars]
variant = "base"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.macro_pin]]
name   = ["*/u_macro/addr0[*]", "*/u_macro/addr1[*]", "*/u_macro/wmask0[*]"]
reason = "the SRAM view limits these pins to 0.04 ns, which no kit cell meets at the slow corner; they are held to the SDC's 1.5 ns here, and the flow and scripts/sram_slew.tcl hold them to 0.75 ns"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.ack"]
reason = "four-phase request and acknowledge of the register access, two flops on each side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.u_apb_rst.stage2"]
reason = "APB reset level, taken into clk through two flops as the clear of the register map"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_word", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "access held in pclk from the request until its acknowledge, captured in clk behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data", "u_regs.response_error"]
reason = "response held in clk from the acknowledge until the request falls, captured in pclk behind the acknowledge synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what   = "unread_input"
names  = ["car_data[43]"]
reason = "the first-carrier mark of a symbol has no function; the last-carrier mark is counted"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flops"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
