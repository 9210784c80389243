
# single-drive logic
# Trial only: synthesis keeps every logic cell and flop at its smallest
# drive, to see how much of the area at 6.666 ns is sizing. Layout repair
# still sizes where a path needs it.
set_dont_use [get_lib_cells {sg13g2_a*_2 sg13g2_o*_2 sg13g2_n*_2 sg13g2_mux2_2 sg13g2_dfrbpq_2}]
