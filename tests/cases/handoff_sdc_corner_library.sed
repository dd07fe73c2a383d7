# SRAM derate on the run-time library of the SS corner, as the session names it
/^set_timing_derate -late /a\
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64_ss/fakeregfile_128x64}]
