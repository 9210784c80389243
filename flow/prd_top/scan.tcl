# Top scan chains

# The top's own registers shift in three chains on clk and one on pclk.
scan_stitch clk {0 1 2} $scan_first_stages $scan_band
scan_stitch pclk {3} $scan_first_stages $scan_band

# Partition k brings its four chains out on scan_in and scan_out[4k+7:4k+4].
foreach partition {u_ant0 u_ant1 u_ant2 u_ant3} first_chain {4 8 12 16} {
  scan_pass_through $partition $first_chain 4
}
