/^set_timing_derate -late -cell_delay \$sram_late /d
