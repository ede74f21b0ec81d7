# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire model and macro clock pins before the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# The clock is routed on M4 and above, so its wires are estimated on M5
# (19 ohm/um) and not with the platform's mean of 51 ohm/um, which sized the
# tree for wires almost three times as resistive as they are.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAM clock pins on one macro tree with the
# clock gates, about 300 ps before their registers (run r03). They are hung
# on the register tree after it is built.
balance_disconnect_macros
