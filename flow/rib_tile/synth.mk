export VERILOG_FILES = $(addprefix $(REPO_ROOT)/,$(TILE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_ROOT)/constraints/rib_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
