# A setup uncertainty of one whole ring period leaves every ring-clock path with negative slack.
set_clock_uncertainty -setup 943 [get_clocks clk]
