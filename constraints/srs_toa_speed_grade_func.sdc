# functional constraints of the 1.1 GHz speed grade
# The constraints of release 1.0 with a clk period of 908 ps. aclk, the reset bounds and every other
# figure derived from a period follow it there, and the port budgets keep their absolute values.
# The period is 1 ps under 1.1 GHz because the testbench toggles its clocks every half period at a
# precision of 1 ps, and 454.5 ps would lengthen every cycle to 910 ps.
set clk_period 908
source [file join [file dirname [info script]] srs_toa_func.sdc]
