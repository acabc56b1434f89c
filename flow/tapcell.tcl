source $::env(DINT_ROOT)/flow/setup.tcl

# rows stop a halo short of every macro, so no cell sits against a macro pin
cut_rows -halo_width_x $dint::macro_halo -halo_width_y $dint::macro_halo

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
