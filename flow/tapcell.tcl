# ----------------------------------------------------------------------------
# tapcell.tcl  Row cutting around macros, well taps and end caps
# ----------------------------------------------------------------------------

# Taps stand 25 um apart in each row and alternate between rows, which keeps
# every cell well inside the kit's 30 um. Rows stop one macro halo short of
# each macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
