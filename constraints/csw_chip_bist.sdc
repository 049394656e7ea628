# csw_chip memory BIST mode

# The BIST engines run from core_clk at its functional period while the line
# clocks run, with test_mode and scan_en low, so this mode takes the
# functional constraints unchanged.
source constraints/csw_chip_func.sdc
