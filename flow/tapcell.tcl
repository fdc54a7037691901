# ==============================================================================
# tapcell.tcl   Row cutting around the SRAM halos, then spare cells
# ==============================================================================

# The kit needs no well taps. Rows under the macros and their halos go.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10

# Spare groups go in after scan replacement and before global placement, as
# fixed cells on the rows that are left.
source [file join [file dirname [info script]] spare_cells.tcl]
