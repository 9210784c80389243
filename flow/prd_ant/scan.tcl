# Antenna partition scan chains

# Four chains of clk registers, scan_in[k] to scan_out[k]. The partition has
# no other clock.
scan_stitch clk $scan_chains $scan_first_stages $scan_band
