# PROJECT CHECKS
# Targets of the specification that the sign-off command does not measure. Each reads the layouts
# and parasitics that the sign-off runs of both levels leave under build/signoff.
CHECKS_DIR = $(BUILD)/checks
CHECK_JOBS ?= 3
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_TOP_RUN ?= $(SIGNOFF_OUT)/aucilla_rib
CHECK_TILE_RUN ?= $(SIGNOFF_OUT)/rib_tile

CLOCK_MAX_INSERTION_PS := 595
CLOCK_MAX_SKEW_PS := 100
SLVT_MAX_PCT := 32
IR_POWER_SCALE := 1.25
IR_SUPPLY_VOLTS := 0.7

.PHONY: checks flat-timing flat-timing-estimate clock-tree ir-instances vt-share
.PHONY: checks-fail flat-timing-fails clock-tree-fails ir-instances-fails vt-share-fails

checks:
	$(MAKE) --no-print-directory -k flat-timing clock-tree ir-instances vt-share

checks-fail:
	$(MAKE) --no-print-directory -j$(CHECK_JOBS) flat-timing-fails clock-tree-fails ir-instances-fails vt-share-fails

# FLAT TIMING
# Every copy of the tile is read flat under the top, with its own SPEF, in each mode at SS and FF.
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --jobs $(CHECK_JOBS)
FLAT_INPUTS = --top-netlist $(CHECK_TOP_RUN)/layout/final.v --block-netlist $(CHECK_TILE_RUN)/layout/final.v \
	--top-parasitics $(CHECK_TOP_RUN)/parasitics --block-parasitics $(CHECK_TILE_RUN)/parasitics

flat-timing:
	$(FLAT_TIMING) $(FLAT_INPUTS) --out $(FLAT_DIR)

# Before routing, the same sessions run on netlists and wire estimates written from the placed
# databases. Their figures are estimates and sign nothing off.
FLAT_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
FLAT_TILE_ODB ?= $(TILE_RESULTS)/3_place.odb
FLAT_ESTIMATE_DIR = $(CHECKS_DIR)/flat_timing_estimate

flat-timing-estimate:
	$(FLAT_TIMING) --estimate --top-odb $(FLAT_TOP_ODB) --block-odb $(FLAT_TILE_ODB) --out $(FLAT_ESTIMATE_DIR)

# The check must refuse three inputs derived from the good ones: no SPEF, a tile SPEF that lost its
# last 50 nets, and a setup uncertainty of a whole ring period.
FLAT_FAILS = $(CHECKS_DIR)/flat_timing_fails
FLAT_ONE_SESSION = $(FLAT_TIMING) --modes func --corners SS \
	--top-netlist $(CHECK_TOP_RUN)/layout/final.v --block-netlist $(CHECK_TILE_RUN)/layout/final.v

flat-timing-fails: flat-timing-fails-spef flat-timing-fails-annotation flat-timing-fails-slack
	@echo "flat-timing-fails: all three bad inputs were refused"

flat-timing-fails-spef:
	@mkdir -p $(FLAT_FAILS)
	! $(FLAT_ONE_SESSION) --top-parasitics $(FLAT_FAILS)/no_spef --block-parasitics $(FLAT_FAILS)/no_spef \
	  --out $(FLAT_FAILS)/no_spef > $(FLAT_FAILS)/no_spef.log 2>&1
	grep 'parasitics missing' $(FLAT_FAILS)/no_spef.log

flat-timing-fails-annotation:
	@mkdir -p $(FLAT_FAILS)/cut_spef/top $(FLAT_FAILS)/cut_spef/tile
	ln -sf $(abspath $(CHECK_TOP_RUN))/parasitics/SS.spef $(FLAT_FAILS)/cut_spef/top/SS.spef
	awk 'NR == FNR { if (/^\*D_NET/) nets++; next } /^\*D_NET/ && ++seen > nets - 50 { exit } { print }' \
	  $(CHECK_TILE_RUN)/parasitics/SS.spef $(CHECK_TILE_RUN)/parasitics/SS.spef > $(FLAT_FAILS)/cut_spef/tile/SS.spef
	! $(FLAT_ONE_SESSION) --top-parasitics $(FLAT_FAILS)/cut_spef/top --block-parasitics $(FLAT_FAILS)/cut_spef/tile \
	  --out $(FLAT_FAILS)/cut_spef/run > $(FLAT_FAILS)/cut_spef.log 2>&1
	grep 'loaded nets have no parasitics' $(FLAT_FAILS)/cut_spef.log

flat-timing-fails-slack:
	@mkdir -p $(FLAT_FAILS)
	! $(FLAT_ONE_SESSION) --top-parasitics $(CHECK_TOP_RUN)/parasitics --block-parasitics $(CHECK_TILE_RUN)/parasitics \
	  --extra-sdc tests/cases/flat_timing_tight.sdc --out $(FLAT_FAILS)/tight > $(FLAT_FAILS)/tight.log 2>&1
	grep 'setup slack' $(FLAT_FAILS)/tight.log

# CLOCK INSERTION AND SKEW
# Read from the func session at SS of the last flat-timing run.
CLOCK_SESSION ?= $(FLAT_DIR)/func_SS
CLOCK_TREE = $(PYTHON) scripts/clock_tree_report.py --max-insertion $(CLOCK_MAX_INSERTION_PS) --max-skew $(CLOCK_MAX_SKEW_PS)

clock-tree:
	$(CLOCK_TREE) --session $(CLOCK_SESSION)

# The check must refuse the same session with its latest flop clocked 150 ps later, which breaks the
# insertion limit, and a missing session.
CLOCK_FAILS = $(CHECKS_DIR)/clock_tree_fails
clock-tree-fails:
	@rm -rf $(CLOCK_FAILS) && mkdir -p $(CLOCK_FAILS)/late
	cp $(CLOCK_SESSION)/session.log $(CLOCK_FAILS)/late/
	awk -F '\t' -v OFS='\t' 'NR == FNR { if (FNR > 1 && $$5 > latest) latest = $$5; next } \
	  FNR > 1 && !moved && $$5 == latest { $$4 += 150; $$5 += 150; moved = 1 } { print }' \
	  $(CLOCK_SESSION)/clock_pins.tsv $(CLOCK_SESSION)/clock_pins.tsv > $(CLOCK_FAILS)/late/clock_pins.tsv
	! $(CLOCK_TREE) --session $(CLOCK_FAILS)/late > $(CLOCK_FAILS)/late.log
	grep '^ERROR insertion' $(CLOCK_FAILS)/late.log
	! $(CLOCK_TREE) --session $(CLOCK_FAILS)/none > $(CLOCK_FAILS)/none.log
	grep 'missing' $(CLOCK_FAILS)/none.log
	@echo "clock-tree-fails: both bad inputs were refused"

# IR DROP OF EVERY INSTANCE
# Sign-off measures power and drop at the typical corner, whose supply is 0.7 V. Each level's share
# of the 3% is set at the workload's power, so at 1.25 times it each share grows by the same factor.
IR_INSTANCES = $(PYTHON) scripts/ir_instances.py --scale $(IR_POWER_SCALE) --total-limit 3.0 --supply-volts $(IR_SUPPLY_VOLTS) \
	--tile-limits signoff/rib_tile.limits.toml --top-limits signoff/aucilla_rib.limits.toml

ir-instances:
	$(IR_INSTANCES) --tile-run $(CHECK_TILE_RUN) --top-run $(CHECK_TOP_RUN) --out $(CHECKS_DIR)/ir_instances

# The cases under tests/cases/ir stand for sign-off outputs. The tile drop of 0.55% is over the tile's
# share and must fail at 1.25 times the power. The passing case shows that the rest is read.
IR_FAILS = $(CHECKS_DIR)/ir_instances_fails
ir-instances-fails:
	@mkdir -p $(IR_FAILS)
	$(IR_INSTANCES) --tile-run tests/cases/ir/tile --top-run tests/cases/ir/top --out $(IR_FAILS)/pass > $(IR_FAILS)/pass.log
	! $(IR_INSTANCES) --tile-run tests/cases/ir/tile_over --top-run tests/cases/ir/top --out $(IR_FAILS)/over > $(IR_FAILS)/over.log
	grep '^ERROR u_tile_0 VDD' $(IR_FAILS)/over.log
	! $(IR_INSTANCES) --tile-run tests/cases/ir/none --top-run tests/cases/ir/top --out $(IR_FAILS)/none > $(IR_FAILS)/none.log
	grep 'missing' $(IR_FAILS)/none.log
	@echo "ir-instances-fails: both bad inputs were refused"

# SLVT SHARE
VT_SHARE = $(PYTHON) scripts/vt_share.py --max-pct $(SLVT_MAX_PCT)

vt-share:
	$(VT_SHARE) --top-netlist $(CHECK_TOP_RUN)/layout/final.v --block-netlist $(CHECK_TILE_RUN)/layout/final.v

# Eight tiles of two SLVT cells in five and a top of two LVT cells give 38% SLVT.
vt-share-fails:
	@mkdir -p $(CHECKS_DIR)
	! $(VT_SHARE) --top-netlist tests/cases/vt_share_top.v --block-netlist tests/cases/vt_share_tile.v > $(CHECKS_DIR)/vt_share_fails.log
	grep '^ERROR SLVT' $(CHECKS_DIR)/vt_share_fails.log
	@echo "vt-share-fails: the bad netlists were refused"
