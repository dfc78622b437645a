TILE_BUILD := $(abspath $(BUILD))/rib_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/rib_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_CONFIG := $(CURDIR)/flow/rib_tile/config.mk
TILE_SDC := constraints/rib_tile.sdc
# Only the tile's own modules, so that a change to the top's RTL keeps every tile stage.
TILE_RTL := rtl/rib_pkg.sv rtl/rib_tile.sv rtl/rib_tx_port.sv rtl/rib_rx_port.sv rtl/rib_cmd_port.sv \
	rtl/rib_ring_stop.sv rtl/rib_buffer_pool.sv rtl/rib_line_buffer.sv rtl/rib_clock_gate.sv \
	rtl/rib_secded_encoder.sv rtl/rib_secded_checker.sv
TILE_STAGE := flow/common/run_stage.sh
IMAGE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

# DONT_USE_CELLS replaces the platform's list, so that list is repeated here. DFFHQx4 has no
# scan twin. Synthesis also leaves out scan flops and SLVT, so that only the scan swap brings
# in the first and only timing repair the second. Repair may then size scan flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) SDF* *_ASAP7_75t_SL

# Stages run one after the other in one sub-make each, whatever -j the caller gave.
# Placement and routing repeat exactly only at a fixed thread count, so the counts of the
# signed-off tile are pinned here: eight threads for the flow, three for the swap.
TILE_THREADS ?= 8
TILE_VT_THREADS ?= 3
# MAKE_TRACKS goes on the command line, because the platform's settings overwrite the design's.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) NUM_CORES=$(TILE_THREADS) \
	MAKE_TRACKS=$(CURDIR)/flow/common/tracks.tcl TILE_RTL='$(TILE_RTL)'

define tile_status
	@{ echo "stage: $(1)"; date -u +"updated: %Y-%m-%d %H:%M UTC"; \
	  for report in outline.txt place_report.txt; do \
	    [ -f $(TILE_BUILD)/$$report ] && { echo; cat $(TILE_BUILD)/$$report; }; \
	  done; true; } > $(TILE_BUILD)/STATUS
endef

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-check tile-check-fails

tile-synth:
	@mkdir -p $(TILE_BUILD)
	$(TILE_STAGE) $(TILE_STAMPS)/synth $(TILE_RESULTS)/1_synth.odb "$(TILE_SYNTH_DONT_USE)" \
	  -- $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) flow/rib_tile/synth.mk \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth"
	$(call tile_status,synthesis)

tile-floorplan: tile-synth
	$(TILE_STAGE) $(TILE_STAMPS)/outline $(TILE_BUILD)/outline.mk "" \
	  -- $(TILE_STAMPS)/synth flow/rib_tile/outline.tcl flow/rib_tile/floorplan.mk \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/rib_tile/outline.tcl RUN_LOG_NAME_STEM=outline"
	$(TILE_STAGE) $(TILE_STAMPS)/floorplan $(TILE_RESULTS)/2_floorplan.odb "$(TILE_DONT_USE)" \
	  -- $(TILE_STAMPS)/outline $(TILE_BUILD)/outline.mk flow/rib_tile/floorplan.mk \
	     flow/rib_tile/pins.tcl flow/rib_tile/pdn.tcl flow/common/scan_swap.tcl flow/common/tracks.tcl \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan"
	$(call tile_status,floorplan)

tile-place: tile-floorplan
	$(TILE_STAGE) $(TILE_STAMPS)/place $(TILE_RESULTS)/3_place.odb "$(TILE_DONT_USE)" \
	  -- $(TILE_STAMPS)/floorplan flow/rib_tile/place.mk flow/common/scan_stitch.tcl \
	     flow/rib_tile/place_repair.tcl flow/rib_tile/place_report.tcl \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-place"
	$(TILE_STAGE) $(TILE_STAMPS)/picture $(TILE_BUILD)/rib_tile_placed.png "" \
	  -- $(TILE_STAMPS)/place flow/common/layout_image.py \
	  -- "$(IMAGE_PYTHON) flow/common/layout_image.py --odb $(TILE_RESULTS)/3_place.odb --png $(TILE_BUILD)/rib_tile_placed.png"
	$(call tile_status,placement)

# CLOCK TREE
.PHONY: tile-cts
tile-cts: tile-place
	$(TILE_STAGE) $(TILE_STAMPS)/cts $(TILE_RESULTS)/4_cts.odb "$(TILE_DONT_USE)" \
	  -- $(TILE_STAMPS)/place $(TILE_SDC) flow/rib_tile/cts.mk flow/rib_tile/clock_tree.tcl flow/rib_tile/post_cts.tcl \
	     flow/common/scan_reorder.tcl \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts"
	$(call tile_status,clock tree)
	@{ echo; cat $(TILE_BUILD)/cts_report.txt; } >> $(TILE_BUILD)/STATUS

# ROUTING AND GDS
.PHONY: tile-grt tile-route tile-final
# Repair on global-route parasitics keeps margins for the extraction after routing, which read
# 42.5 ps worse setup (clock-gate enables and ring outputs) and 10 slew misses on run tile-r2.
TILE_GRT_MARGINS := SETUP_SLACK_MARGIN=45 SLEW_MARGIN=25 CAP_MARGIN=10
tile-grt: tile-cts
	$(TILE_STAGE) $(TILE_STAMPS)/grt $(TILE_RESULTS)/5_1_grt.odb "$(TILE_DONT_USE) $(TILE_GRT_MARGINS)" \
	  -- $(TILE_STAMPS)/cts flow/rib_tile/route.mk \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' $(TILE_GRT_MARGINS) do-5_1_grt"
	$(call tile_status,global route)

tile-route: tile-grt
	$(TILE_STAGE) $(TILE_STAMPS)/route $(TILE_RESULTS)/5_route.odb "$(TILE_DONT_USE)" \
	  -- $(TILE_STAMPS)/grt \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
	$(call tile_status,detailed route)

tile-final: tile-route
	$(TILE_STAGE) $(TILE_STAMPS)/final $(TILE_RESULTS)/6_final.gds "$(TILE_DONT_USE)" \
	  -- $(TILE_STAMPS)/route \
	  -- "$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish do-gds"
	$(TILE_STAGE) $(TILE_STAMPS)/routed_picture $(TILE_BUILD)/rib_tile_routed.png "" \
	  -- $(TILE_STAMPS)/final flow/common/layout_image.py \
	  -- "$(IMAGE_PYTHON) flow/common/layout_image.py --odb $(TILE_RESULTS)/6_final.odb --png $(TILE_BUILD)/rib_tile_routed.png"
	$(call tile_status,final)

# FINAL RESULT
# The routed tile (base), its timing ECO (eco), or the threshold-voltage swap on the ECO's result (vt).
# The hand-off, the top and sign-off take the swap.
TILE_FINAL_VARIANT ?= vt
TILE_FINAL_STAGE = $(if $(filter eco vt,$(TILE_FINAL_VARIANT)),$(TILE_FINAL_VARIANT),final)
TILE_FINAL_RESULTS = $(TILE_BUILD)/results/asap7/rib_tile/$(TILE_FINAL_VARIANT)

# TIMING ECO
# The last setup, hold and slew misses are repaired on the routed database with the flow's own SPEF.
# The nets of changed cells lose their wires, and the flow's detailed route, fill and final report
# then run on that database as the flow variant eco.
TILE_ECO_RESULTS := $(TILE_BUILD)/results/asap7/rib_tile/eco
.PHONY: tile-eco
# A 25 ps setup margin ended 3 ps worse than 10 ps after the swap, because it brought 567 hold
# buffers onto the ring inputs (runs tile-e3 and tile-e4, runs/tile_route.rst).
TILE_ECO_SETTINGS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=6 ECO_REROUTE=all
tile-eco: tile-final
	$(TILE_STAGE) $(TILE_STAMPS)/eco $(TILE_ECO_RESULTS)/6_final.gds "$(TILE_DONT_USE) $(TILE_ECO_SETTINGS)" \
	  -- $(TILE_STAMPS)/final $(TILE_SDC) flow/common/eco_timing.tcl \
	  -- "mkdir -p $(TILE_ECO_RESULTS) && \
	     $(TILE_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
	       RUN_LOG_NAME_STEM=eco \
	       ECO_SOURCE=$(TILE_RESULTS) ECO_SDC=$(CURDIR)/$(TILE_SDC) $(TILE_ECO_SETTINGS) && \
	     $(TILE_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"
	$(call tile_status,timing ECO)

# THRESHOLD-VOLTAGE SWAP
# Combinational cells on setup paths within 10 ps of failing (mode func, both flow corners) take
# their SLVT twin, which has the same pins and obstructions, so the routed wires stay as they are and
# only the flow's final report and GDS run again, as the flow variant vt (flow/common/eco_vt_swap.tcl).
# The swap works on the timing ECO's result, because on the routed tile of run tile-r7 the ring
# output paths missed by 28 ps behind one select buffer of 61 loads, which only the ECO's repair
# splits (runs/tile_route.rst).
TILE_VT_SOURCE ?= eco
TILE_VT_RESULTS := $(TILE_BUILD)/results/asap7/rib_tile/vt
.PHONY: tile-vt
tile-vt: tile-$(TILE_VT_SOURCE)
	$(TILE_STAGE) $(TILE_STAMPS)/vt $(TILE_VT_RESULTS)/6_final.gds "$(TILE_DONT_USE) $(TILE_VT_SOURCE)" \
	  -- $(TILE_STAMPS)/$(TILE_VT_SOURCE) $(TILE_SDC) flow/common/eco_vt_swap.tcl flow/common/vt_twin.tcl \
	  -- "mkdir -p $(TILE_VT_RESULTS) && \
	     SIGNOFF_MODE=func $(TILE_ORFS) NUM_CORES=$(TILE_VT_THREADS) FLOW_VARIANT=vt DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_swap.tcl \
	       RUN_LOG_NAME_STEM=eco_vt \
	       ECO_SOURCE=$(TILE_BUILD)/results/asap7/rib_tile/$(if $(filter eco,$(TILE_VT_SOURCE)),eco,base) ECO_SDC=$(CURDIR)/$(TILE_SDC) VT_SETUP_MARGIN_PS=10 VT_HOLD_GUARD_PS=10 VT_MAX_ROUNDS=30 && \
	     $(TILE_ORFS) NUM_CORES=$(TILE_VT_THREADS) FLOW_VARIANT=vt DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish do-gds"
	$(call tile_status,threshold-voltage swap)

# The OCV losses of the views (flow/common/ocv_views.py): a good case must shift each input's setup
# and hold values by its losses and leave the output alone; a losses file without one input must fail.
OCV_CASES := tests/cases/ocv
.PHONY: ocv-views-fails
ocv-views-fails:
	@mkdir -p $(abspath $(BUILD))/ocv_views_fails
	cp $(OCV_CASES)/block.lib $(abspath $(BUILD))/ocv_views_fails/good.lib
	$(PYTHON) flow/common/ocv_views.py --lib $(abspath $(BUILD))/ocv_views_fails/good.lib --deltas $(OCV_CASES)/good_ocv.txt
	grep -o 'values("[^"]*")' $(abspath $(BUILD))/ocv_views_fails/good.lib | sed 's/values("\(.*\)")/\1/' | diff - $(OCV_CASES)/expected.txt
	cp $(OCV_CASES)/block.lib $(abspath $(BUILD))/ocv_views_fails/missing.lib
	! $(PYTHON) flow/common/ocv_views.py --lib $(abspath $(BUILD))/ocv_views_fails/missing.lib --deltas $(OCV_CASES)/missing_ocv.txt \
	  2> $(abspath $(BUILD))/ocv_views_fails/missing.log
	grep 'pin b\[0\] has no OCV loss' $(abspath $(BUILD))/ocv_views_fails/missing.log
	@echo "ocv-views-fails: the good case was shifted and the incomplete losses were refused"

# The swap's footprint check must accept true twins and refuse three pairs that differ.
.PHONY: vt-twin-fails
vt-twin-fails:
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 1 -exit tests/cases/vt_twin_mismatch.tcl > $(abspath $(BUILD))/vt_twin_fails.log 2>&1 || \
	  { cat $(abspath $(BUILD))/vt_twin_fails.log; exit 1; }
	grep '^vt-twin: all 3 bad pairs refused' $(abspath $(BUILD))/vt_twin_fails.log

# VIEWS
# Each corner is written in a session of its own, because with both loaded the fast view
# takes the slow corner's clock-to-output. write_timing_model leaves the SDC's derates out, so each
# view's input setup and hold arcs then take the block's OCV losses (flow/common/ocv_views.py).
# They come from the final database, or from an earlier one (TILE_VIEW_SOURCE = 4_cts) so that the
# top can start before the tile is routed.
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_STAGE = $(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 6_final,$(TILE_FINAL_STAGE),$(TILE_VIEW_SOURCE))))
TILE_VIEW_VARIANT = $(if $(filter eco vt,$(TILE_VIEW_STAGE)),$(TILE_VIEW_STAGE),base)
TILE_VIEWS = $(TILE_BUILD)/views
# A routed source gives the pins their own wire (flow/rib_tile/abstract_pins.py); an unrouted one has none.
TILE_VIEW_ODB = $(TILE_BUILD)/results/asap7/rib_tile/$(TILE_VIEW_VARIANT)/$(TILE_VIEW_SOURCE).odb
ifeq ($(TILE_VIEW_SOURCE),6_final)
TILE_PIN_WIRES = openroad -python -exit flow/rib_tile/pin_wires.py $(TILE_VIEW_ODB) $(TILE_VIEWS)/pin_wires.txt && \
	     $(PYTHON) flow/rib_tile/abstract_pins.py --lef $(TILE_VIEWS)/rib_tile_abstract.lef --wires $(TILE_VIEWS)/pin_wires.txt \
	       --out $(TILE_VIEWS)/rib_tile.lef
else
TILE_PIN_WIRES = cp $(TILE_VIEWS)/rib_tile_abstract.lef $(TILE_VIEWS)/rib_tile.lef
endif
tile-views: tile-$(TILE_VIEW_STAGE)
	$(TILE_STAGE) $(TILE_STAMPS)/views $(TILE_VIEWS)/rib_tile_fast.lib "$(TILE_VIEW_SOURCE) $(TILE_VIEW_VARIANT)" \
	  -- $(TILE_STAMPS)/$(TILE_VIEW_STAGE) $(TILE_SDC) $(TILE_CONFIG) flow/rib_tile/views.tcl flow/rib_tile/abstract_pins.py \
	     flow/rib_tile/pin_wires.py flow/common/ocv_deltas.tcl flow/common/ocv_views.py \
	  -- "mkdir -p $(TILE_VIEWS) && \
	     $(TILE_ORFS) FLOW_VARIANT=$(TILE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/rib_tile/views.tcl RUN_LOG_NAME_STEM=views_slow \
	       CORNERS=slow VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) TILE_SDC=$(CURDIR)/$(TILE_SDC) && \
	     $(PYTHON) flow/common/ocv_views.py --lib $(TILE_VIEWS)/rib_tile_slow.lib --deltas $(TILE_VIEWS)/rib_tile_slow_ocv.txt && \
	     $(TILE_ORFS) FLOW_VARIANT=$(TILE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/rib_tile/views.tcl RUN_LOG_NAME_STEM=views_typical \
	       CORNERS=typical VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) TILE_SDC=$(CURDIR)/$(TILE_SDC) && \
	     $(PYTHON) flow/common/ocv_views.py --lib $(TILE_VIEWS)/rib_tile_typical.lib --deltas $(TILE_VIEWS)/rib_tile_typical_ocv.txt && \
	     $(TILE_ORFS) FLOW_VARIANT=$(TILE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/rib_tile/views.tcl RUN_LOG_NAME_STEM=views_fast \
	       CORNERS=fast VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) TILE_SDC=$(CURDIR)/$(TILE_SDC) && \
	     $(PYTHON) flow/common/ocv_views.py --lib $(TILE_VIEWS)/rib_tile_fast.lib --deltas $(TILE_VIEWS)/rib_tile_fast_ocv.txt && \
	     $(TILE_PIN_WIRES)"
	$(call tile_status,views)

# FLOORPLAN AND SCAN CHECK
TILE_CHECK = $(PYTHON) scripts/check_floorplan.py --level tile
tile-check:
	$(TILE_CHECK) --odb $(TILE_RESULTS)/3_place.odb --settings $(TILE_CONFIG)

# The check must fail on a placed copy with one ring pin moved off its edge, and on settings
# that let signals reach M7.
tile-check-fails:
	@mkdir -p $(TILE_BUILD)/check_cases
	SOURCE_ODB=$(TILE_RESULTS)/3_place.odb TARGET_ODB=$(TILE_BUILD)/check_cases/moved_pin.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_moved_pin.tcl
	! $(TILE_CHECK) --odb $(TILE_BUILD)/check_cases/moved_pin.odb --settings $(TILE_CONFIG)
	! $(TILE_CHECK) --odb $(TILE_RESULTS)/3_place.odb --settings tests/cases/floorplan_m7_settings.mk
	@echo "tile-check-fails: both bad inputs were refused"

