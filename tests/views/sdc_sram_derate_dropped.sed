/^set_timing_derate -late -cell_delay [0-9.]* \[get_lib_cells/d
