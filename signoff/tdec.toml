# ------------------------------------------------------------------------------
# tdec.toml    Sign-off configuration of the turbo decoder
# ------------------------------------------------------------------------------

include = ["signoff/tdec.limits.toml", "signoff/variant_$variant.toml"]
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
reason = "the SRAM view limits these pins to 0.04 ns, which no kit cell meets at the slow corner; they are held to the SDC's 0.75 ns"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through reset synchronizers"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
