# functional constraints of the 1.1 GHz speed grade
# The constraints of release 1.0 with a clk period of 909 ps. aclk, the reset bounds and every other
# figure derived from a period follow it there; the port budgets keep their absolute values.
set clk_period 909
source [file join [file dirname [info script]] srs_toa_func.sdc]
