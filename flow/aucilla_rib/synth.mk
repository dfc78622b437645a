# SYNTHESIS
# The tile comes in as the cell of its Liberty view. Its own RTL is left out, because the slang front
# end, told to leave it unelaborated, still fails on the names of its generate loops.
export VERILOG_FILES = $(REPO_ROOT)/rtl/rib_pkg.sv \
  $(filter-out %/rib_pkg.sv %/rib_tile.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_ROOT)/constraints/aucilla_rib.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
