# written by tests/cases/floorplan_bad/generate.py: the clocks that the chains are judged by
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name pll_b -period 1333.3 [get_ports pll_b]
