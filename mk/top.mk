TOP_BUILD := $(abspath $(BUILD))/aucilla_rib
TOP_RESULTS := $(TOP_BUILD)/results/asap7/aucilla_rib/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/aucilla_rib/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CONFIG := $(CURDIR)/flow/aucilla_rib/config.mk
TOP_SDC := constraints/aucilla_rib.sdc
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_FLOORPLAN_HOOKS := $(addprefix flow/aucilla_rib/,outline.tcl geometry.tcl floorplan.tcl tiles.tcl pins.tcl pdn.tcl)
TOP_STAGE := flow/common/run_stage.sh

# VIEWS OF THE HARDENED TILE
TOP_TILE_VIEWS ?= tile-views
TOP_TILE_LEF ?= $(abspath $(BUILD))/rib_tile/views/rib_tile.lef
TOP_TILE_LIB_SLOW ?= $(abspath $(BUILD))/rib_tile/views/rib_tile_slow.lib
TOP_TILE_LIB_TYPICAL ?= $(abspath $(BUILD))/rib_tile/views/rib_tile_typical.lib
TOP_TILE_LIB_FAST ?= $(abspath $(BUILD))/rib_tile/views/rib_tile_fast.lib
TOP_TILE = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_TYPICAL) $(TOP_TILE_LIB_FAST)
TOP_TILE_GDS ?= $(TILE_FINAL_RESULTS)/6_final.gds

# DONT_USE_CELLS replaces the platform's list, so that list is repeated here. DFFHQx4 has no
# scan twin. Synthesis leaves out scan flops, which only the scan swap brings in.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*

# Stages run one after the other in one sub-make each, whatever -j the caller gave.
# The signed-off top was placed and routed at fourteen threads, pinned here so that it repeats.
TOP_THREADS ?= 14
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) TOP_TILE_LEF=$(TOP_TILE_LEF) \
	TOP_TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TOP_TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
	TOP_TILE_LIB_TYPICAL=$(TOP_TILE_LIB_TYPICAL) MAKE_TRACKS=$(CURDIR)/flow/common/tracks.tcl

define top_status
	@{ echo "stage: $(1)"; date -u +"updated: %Y-%m-%d %H:%M UTC"; \
	  [ -f $(TOP_REPORTS)/3_top_place.txt ] && { echo; cat $(TOP_REPORTS)/3_top_place.txt; }; \
	  true; } > $(TOP_BUILD)/STATUS
endef

.PHONY: top-synth top-floorplan top-place top-cts top-check top-check-fails top-bumps
top-synth: $(TOP_TILE_VIEWS)
	@mkdir -p $(TOP_BUILD)
	$(TOP_STAGE) $(TOP_STAMPS)/synth $(TOP_RESULTS)/1_synth.odb "$(TOP_SYNTH_DONT_USE)" \
	  -- $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) flow/aucilla_rib/synth.mk $(TOP_TILE) \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' clean_synth do-yosys-canonicalize do-yosys do-1_synth"
	$(call top_status,synthesis)

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/2_floorplan.odb "$(TOP_DONT_USE)" \
	  -- $(TOP_STAMPS)/synth flow/aucilla_rib/floorplan.mk $(TOP_FLOORPLAN_HOOKS) flow/common/scan_swap.tcl flow/common/tracks.tcl \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' clean_floorplan do-floorplan"
	$(call top_status,floorplan)

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place $(TOP_RESULTS)/3_place.odb "$(TOP_DONT_USE)" \
	  -- $(TOP_STAMPS)/floorplan flow/aucilla_rib/place.mk flow/common/scan_stitch.tcl flow/aucilla_rib/place_report.tcl \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' clean_place do-place"
	$(TOP_STAGE) $(TOP_STAMPS)/picture $(TOP_BUILD)/aucilla_rib_placed.png "" \
	  -- $(TOP_STAMPS)/place flow/common/layout_image.py \
	  -- "$(PYTHON) flow/common/layout_image.py --odb $(TOP_RESULTS)/3_place.odb --png $(TOP_BUILD)/aucilla_rib_placed.png --width 500"
	$(call top_status,placement)

top-cts: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/cts $(TOP_RESULTS)/4_cts.odb "$(TOP_DONT_USE)" \
	  -- $(TOP_STAMPS)/place flow/aucilla_rib/cts.mk $(TOP_SDC) flow/aucilla_rib/clock_tree.tcl flow/aucilla_rib/post_cts.tcl \
	     flow/aucilla_rib/hold_fix.tcl \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' clean_cts do-cts && \
	     $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/aucilla_rib/hold_fix.tcl \
	       RUN_LOG_NAME_STEM=4_2_hold_fix CORNERS=fast HOLD_MODE=func HOLD_FIX_MARGIN=8"
	$(call top_status,clock tree)

# ROUTING AND GDS
# Repair at global route keeps a slew margin, as the tile's does: on the routed top of run top-r7 one
# net of 96 loads reached 0.351 ns at SS against the 0.32 ns limit on its sign-off extraction (top-s2).
TOP_GRT_MARGINS = SLEW_MARGIN=20 CAP_MARGIN=10
.PHONY: top-grt top-route top-final
top-grt: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/grt $(TOP_RESULTS)/5_1_grt.odb "$(TOP_DONT_USE) $(TOP_GRT_MARGINS)" \
	  -- $(TOP_STAMPS)/cts \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_GRT_MARGINS) do-5_1_grt"
	$(call top_status,global route)

top-route: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/route $(TOP_RESULTS)/5_route.odb "$(TOP_DONT_USE)" \
	  -- $(TOP_STAMPS)/grt \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
	$(call top_status,detailed route)

top-final: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/final $(TOP_RESULTS)/6_final.gds "$(TOP_DONT_USE)" \
	  -- $(TOP_STAMPS)/route flow/aucilla_rib/route.mk flow/aucilla_rib/final_layer_rc.tcl $(TOP_TILE_GDS) \
	  -- "$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_TILE_GDS=$(TOP_TILE_GDS) do-finish do-gds"
	$(TOP_STAGE) $(TOP_STAMPS)/routed_picture $(TOP_BUILD)/aucilla_rib_routed.png "" \
	  -- $(TOP_STAMPS)/final flow/common/layout_image.py \
	  -- "$(PYTHON) flow/common/layout_image.py --odb $(TOP_RESULTS)/6_final.odb --png $(TOP_BUILD)/aucilla_rib_routed.png --width 500"
	$(call top_status,final)

# CAPPED DETAILED ROUTE
# The same global route, routed again in the flow variant capped with the router stopped after
# TOP_CAPPED_PASSES passes, so that a top whose detailed route has not converged still reaches GDS
# and a sign-off run that counts its router violations. It is no substitute for a clean route.
TOP_CAPPED_PASSES ?= 5
TOP_CAPPED_RESULTS := $(TOP_BUILD)/results/asap7/aucilla_rib/capped
.PHONY: top-capped
top-capped: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/capped $(TOP_CAPPED_RESULTS)/6_final.gds "$(TOP_DONT_USE) $(TOP_CAPPED_PASSES)" \
	  -- $(TOP_STAMPS)/grt flow/aucilla_rib/route.mk flow/aucilla_rib/final_layer_rc.tcl $(TOP_TILE_GDS) \
	  -- "mkdir -p $(TOP_CAPPED_RESULTS) && \
	     cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/clock_period.txt $(TOP_CAPPED_RESULTS)/ && \
	     $(TOP_ORFS) FLOW_VARIANT=capped DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_TILE_GDS=$(TOP_TILE_GDS) \
	       DETAILED_ROUTE_END_ITERATION=$(TOP_CAPPED_PASSES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"
	$(TOP_STAGE) $(TOP_STAMPS)/capped_picture $(TOP_BUILD)/aucilla_rib_capped.png "" \
	  -- $(TOP_STAMPS)/capped flow/common/layout_image.py \
	  -- "$(PYTHON) flow/common/layout_image.py --odb $(TOP_CAPPED_RESULTS)/6_final.odb --png $(TOP_BUILD)/aucilla_rib_capped.png --width 500"
	$(call top_status,capped detailed route)

# SLEW ECO
# The last misses are repaired on the routed database with its own SPEF, by flow/common/eco_timing.tcl:
# slew and capacitance with a 10% margin, because the new nets' wires are
# estimated until they are routed. Unchanged cells stay where they are. Every net, clock nets too,
# loses its wires and is routed again on the incremental global route's guides (ECO_REROUTE=every):
# with only the changed cells' nets to route (runs top-e1 and top-e2), the fresh router stopped on
# the scan enable pin of an unchanged flop far from every change (DRT-1231). On run top-r9 one BUFx10 net of 97 loads reached
# 0.359 ns at FF on the sign-off extraction (limit 0.32 ns) although it met 0.256 ns on the global
# route's estimate, and one INVx2 driving a long wire reached 0.357 ns at SS.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/aucilla_rib/eco
# Setup is repaired here too, with 10 ps of margin: on the routed top of run top-r14 the sign-off
# slack check read -29.4 ps at SS from the command queues to u_concentrator.spine_refl_data, behind
# an OA21x2 driving a 30 fF wire (run top-q6). Hold is repaired at no margin, because with both
# corners loaded the fast corner sees axi_clk with the slow latency; the hold ECO then repairs it
# with one corner.
TOP_ECO_SETTINGS = ECO_TIMING=1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=0 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_REROUTE=every
.PHONY: top-eco
top-eco: top-final
	$(TOP_STAGE) $(TOP_STAMPS)/eco $(TOP_ECO_RESULTS)/6_final.gds "$(TOP_DONT_USE) $(TOP_ECO_SETTINGS)" \
	  -- $(TOP_STAMPS)/final $(TOP_SDC) flow/common/eco_timing.tcl flow/aucilla_rib/route.mk \
	     flow/aucilla_rib/final_layer_rc.tcl $(TOP_TILE_GDS) \
	  -- "mkdir -p $(TOP_ECO_RESULTS) && cp $(TOP_RESULTS)/clock_period.txt $(TOP_ECO_RESULTS)/ && \
	     $(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
	       RUN_LOG_NAME_STEM=eco \
	       ECO_SOURCE=$(TOP_RESULTS) ECO_SDC=$(CURDIR)/$(TOP_SDC) $(TOP_ECO_SETTINGS) && \
	     $(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_TILE_GDS=$(TOP_TILE_GDS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"
	$(TOP_STAGE) $(TOP_STAMPS)/eco_picture $(TOP_BUILD)/aucilla_rib_eco.png "" \
	  -- $(TOP_STAMPS)/eco flow/common/layout_image.py \
	  -- "$(PYTHON) flow/common/layout_image.py --odb $(TOP_ECO_RESULTS)/6_final.odb --png $(TOP_BUILD)/aucilla_rib_eco.png --width 500"
	$(call top_status,slew ECO)

# FINAL RESULT
# HOLD ECO
# Hold between clk and axi_clk is timed only in sessions with one corner loaded, since with two
# OpenSTA gives the generated axi_clk the slow corner's latency at the fast one; the flow repairs it
# after the tree on the placement estimate (flow/aucilla_rib/hold_fix.tcl, 8 ps of margin). On run
# top-r13 the scan link u_axi_regs.s_axi_rdata[4] to u_ring_reset_west.stage_q[0]/SI then missed
# hold by 0.2 ps at FF in the sign-off command's slack check (run top-q3). This stage repairs hold
# on the slew ECO's routed database with its own SPEF, at FF in mode func (flow/aucilla_rib/hold_eco.sdc),
# and routes every net again as the slew ECO does. Setup is not seen at FF; it is judged at sign-off.
TOP_HOLD_RESULTS := $(TOP_BUILD)/results/asap7/aucilla_rib/hold
TOP_HOLD_SETTINGS = ECO_TIMING=1 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 ECO_REROUTE=every
.PHONY: top-hold
top-hold: top-eco
	$(TOP_STAGE) $(TOP_STAMPS)/hold $(TOP_HOLD_RESULTS)/6_final.gds "$(TOP_DONT_USE) $(TOP_HOLD_SETTINGS)" \
	  -- $(TOP_STAMPS)/eco $(TOP_SDC) flow/aucilla_rib/hold_eco.sdc flow/common/eco_timing.tcl flow/aucilla_rib/route.mk \
	     flow/aucilla_rib/final_layer_rc.tcl $(TOP_TILE_GDS) \
	  -- "mkdir -p $(TOP_HOLD_RESULTS) && cp $(TOP_ECO_RESULTS)/clock_period.txt $(TOP_HOLD_RESULTS)/ && \
	     SIGNOFF_MODE=func SIGNOFF_CORNER=fast $(TOP_ORFS) FLOW_VARIANT=hold CORNERS=fast DONT_USE_CELLS='$(TOP_DONT_USE)' \
	       run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=eco_hold \
	       ECO_SOURCE=$(TOP_ECO_RESULTS) ECO_SDC=$(CURDIR)/flow/aucilla_rib/hold_eco.sdc $(TOP_HOLD_SETTINGS) && \
	     $(TOP_ORFS) FLOW_VARIANT=hold DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_TILE_GDS=$(TOP_TILE_GDS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"
	$(TOP_STAGE) $(TOP_STAMPS)/hold_picture $(TOP_BUILD)/aucilla_rib_hold.png "" \
	  -- $(TOP_STAMPS)/hold flow/common/layout_image.py \
	  -- "$(PYTHON) flow/common/layout_image.py --odb $(TOP_HOLD_RESULTS)/6_final.odb --png $(TOP_BUILD)/aucilla_rib_hold.png --width 500"
	$(call top_status,hold ECO)

# The routed top (base), its slew ECO (eco), or the hold ECO on that (hold). The slew ECO's top
# met hold at every corner in the sign-off slack check (+4.1 ps at FF, run top-q7), so it is the
# final top and the hold ECO is left for a layout that misses hold.
TOP_FINAL_VARIANT ?= eco
TOP_FINAL_STAGE = $(if $(filter eco hold capped,$(TOP_FINAL_VARIANT)),$(TOP_FINAL_VARIANT),final)
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/asap7/aucilla_rib/$(TOP_FINAL_VARIANT)

# HAND-OFF VIEWS
# The top's own abstract and timing views, from its final result, one corner a session. As in the
# tile's views, each input's setup and hold arcs then take the top's OCV losses, and every timed
# element and AXI input must have both arcs (flow/common/ocv_views.py).
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_ARCS = 'elem_*' 's_axi_*'
.PHONY: top-views
top-views: top-$(TOP_FINAL_STAGE)
	$(TOP_STAGE) $(TOP_STAMPS)/views $(TOP_VIEWS)/aucilla_rib_fast.lib "$(TOP_FINAL_VARIANT) $(TOP_VIEW_ARCS)" \
	  -- $(TOP_STAMPS)/$(TOP_FINAL_STAGE) $(TOP_SDC) flow/aucilla_rib/views.tcl flow/common/ocv_deltas.tcl flow/common/ocv_views.py \
	  -- "mkdir -p $(TOP_VIEWS) && \
	     $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/aucilla_rib/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_DIR=$(TOP_VIEWS) && \
	     $(PYTHON) flow/common/ocv_views.py --lib $(TOP_VIEWS)/aucilla_rib_slow.lib --deltas $(TOP_VIEWS)/aucilla_rib_slow_ocv.txt --arcs-required $(TOP_VIEW_ARCS) && \
	     $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/aucilla_rib/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEW_DIR=$(TOP_VIEWS) && \
	     $(PYTHON) flow/common/ocv_views.py --lib $(TOP_VIEWS)/aucilla_rib_typical.lib --deltas $(TOP_VIEWS)/aucilla_rib_typical_ocv.txt --arcs-required $(TOP_VIEW_ARCS) && \
	     $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/aucilla_rib/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_DIR=$(TOP_VIEWS) && \
	     $(PYTHON) flow/common/ocv_views.py --lib $(TOP_VIEWS)/aucilla_rib_fast.lib --deltas $(TOP_VIEWS)/aucilla_rib_fast_ocv.txt --arcs-required $(TOP_VIEW_ARCS)"

# The top's call must shift an element and an AXI input by their losses, and refuse losses without
# one input and an AXI input without setup and hold arcs (as the views had with axi_clk on its gate).
TOP_VIEWS_FAILS = $(abspath $(BUILD))/top_views_fails
.PHONY: top-views-fails
top-views-fails:
	@mkdir -p $(TOP_VIEWS_FAILS)
	cp $(OCV_CASES)/top.lib $(TOP_VIEWS_FAILS)/good.lib
	$(PYTHON) flow/common/ocv_views.py --lib $(TOP_VIEWS_FAILS)/good.lib --deltas $(OCV_CASES)/top_ocv.txt --arcs-required $(TOP_VIEW_ARCS)
	grep -o 'values("[^"]*")' $(TOP_VIEWS_FAILS)/good.lib | sed 's/values("\(.*\)")/\1/' | diff - $(OCV_CASES)/top_expected.txt
	cp $(OCV_CASES)/top.lib $(TOP_VIEWS_FAILS)/missing.lib
	! $(PYTHON) flow/common/ocv_views.py --lib $(TOP_VIEWS_FAILS)/missing.lib --deltas $(OCV_CASES)/top_missing_ocv.txt \
	  --arcs-required $(TOP_VIEW_ARCS) 2> $(TOP_VIEWS_FAILS)/missing.log
	grep 'pin elem_valid has no OCV loss' $(TOP_VIEWS_FAILS)/missing.log
	cp $(OCV_CASES)/top_untimed.lib $(TOP_VIEWS_FAILS)/untimed.lib
	! $(PYTHON) flow/common/ocv_views.py --lib $(TOP_VIEWS_FAILS)/untimed.lib --deltas $(OCV_CASES)/top_ocv.txt \
	  --arcs-required $(TOP_VIEW_ARCS) 2> $(TOP_VIEWS_FAILS)/untimed.log
	grep 'input s_axi_wvalid has no setup arc' $(TOP_VIEWS_FAILS)/untimed.log
	@echo "top-views-fails: the good case was shifted, the incomplete losses and the AXI input without arcs were refused"

# BUMP FEED POINTS
# The sign-off sources are written from the built grid and committed, so regenerate them whenever
# the outline or the M9 straps change.
top-bumps: top-floorplan
	openroad -python -exit scripts/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb signoff/aucilla_rib_bumps.toml \
	  $$(sed -n 's/^export TOP_BUMP_PITCH = //p' $(TOP_CONFIG))

top-check:
	$(PYTHON) scripts/check_floorplan.py --level top --odb $(TOP_RESULTS)/3_place.odb --settings $(TOP_CONFIG)

# The check must refuse a placed copy with one lower-row tile turned R0.
top-check-fails:
	@mkdir -p $(TOP_BUILD)/check_cases
	SOURCE_ODB=$(TOP_RESULTS)/3_place.odb TARGET_ODB=$(TOP_BUILD)/check_cases/flipped_tile.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/top_floorplan_flipped_tile.tcl
	$(PYTHON) scripts/check_floorplan.py --level top --odb $(TOP_BUILD)/check_cases/flipped_tile.odb \
	  --settings $(TOP_CONFIG) | grep -q "placed R0, planned R180"
	@echo "top-check-fails: the flipped tile was refused"
