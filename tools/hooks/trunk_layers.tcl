# Clock trunk on the top metals
set_net_routing -layers TopMetal1-TopMetal2 [list clk clk_spine pclk]
