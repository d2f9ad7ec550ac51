# dpe_tile: synthesis to the final layout, checks and views

TILE := dpe_tile
TILE_DIR := $(BUILD)/$(TILE)
TILE_JSON := designs/$(TILE).json

# RTL list: the design file's "files", else the flow's own list
TILE_RTL := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("files", [])))' \
	$(TILE_JSON) 2>/dev/null)
ifeq ($(strip $(TILE_RTL)),)
TILE_RTL := $(shell cat flow/tile/rtl_files.txt)
endif

# Settings by stage
# ABC times only the logic between registers. The 1000 ps period less the
# SDFHx1 clock-to-output, setup, 30 ps uncertainty and 5% derates leaves the
# 780 ps stage budget, and ABC aims at that.
TILE_ABC_DELAY_PS := 780
TILE_CELL_ESTIMATE := 28000
TILE_UTILISATION := 0.58
TILE_CORE_MARGIN := 1.08
TILE_PLACE_DENSITY := 0.65

tile_env = DESIGN_NAME=$(TILE) BUILD_DIR=$(TILE_DIR)
tile_sources = $(call content,$(COMMON_SOURCES) $(1))

# Settings stamps: a stage reruns when its own settings change
tile_settings.synth = $(TILE_ABC_DELAY_PS) $(TILE_CELL_ESTIMATE) $(TILE_RTL)
tile_settings.floorplan = $(TILE_UTILISATION) $(TILE_CORE_MARGIN)
tile_settings.gplace = $(TILE_PLACE_DENSITY)

$(TILE_DIR)/settings/%: FORCE
	@mkdir -p $(@D)
	@echo '$(tile_settings.$*)' | cmp -s - $@ || echo '$(tile_settings.$*)' > $@

.PHONY: tile tile-synth tile-floorplan tile-place tile-reports tile-views ci-tile tile-early tile-clean

tile: tile-place tile-reports tile-views
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_5_taps.odb
tile-place: $(TILE_DIR)/3_place.odb $(TILE_DIR)/checks/3_place.func $(TILE_DIR)/checks/3_place.shift
tile-reports: $(TILE_DIR)/reports/3_place_SS_summary.txt $(TILE_DIR)/reports/3_place_FF_summary.txt \
	$(TILE_DIR)/reports/3_place.png
tile-views: $(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE)_slow.lib \
	$(TILE_DIR)/views/$(TILE)_typical.lib $(TILE_DIR)/views/$(TILE)_fast.lib

# Continuous integration: through global placement and scan stitching, with checks
ci-tile: $(TILE_DIR)/checks/3_2_scan.func $(TILE_DIR)/checks/3_2_scan.shift

# Constraints and taps on the placed tile
tile-early: tile-place
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_DIR)/3_place.odb

# 1 Synthesis
# The netlist is replaced only when it changes, so later stages rerun only then.
$(TILE_DIR)/1_synth.done: $(TILE_DIR)/settings/synth $(call tile_sources,$(TILE_RTL) flow/tile/synth.tcl flow/tile/synth_report.py)
	$(call run_stage,$(TILE_DIR),1_synth,$(tile_env) RTL_FILES="$(TILE_RTL)" \
		ABC_DELAY_PS=$(TILE_ABC_DELAY_PS) $(YOSYS) -c flow/tile/synth.tcl)
	$(PYTHON) flow/tile/synth_report.py $(TILE_DIR)/1_synth.tmp.v $(TILE_DIR)/reports/1_synth_stat.txt \
		$(TILE_CELL_ESTIMATE) $(TILE_DIR)/reports/1_synth.txt
	cmp -s $(TILE_DIR)/1_synth.tmp.v $(TILE_DIR)/1_synth.v || cp $(TILE_DIR)/1_synth.tmp.v $(TILE_DIR)/1_synth.v
	touch $@

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.done ;

# 2 Scan flops, floorplan, pins, power grid and taps
$(TILE_DIR)/2_1_scan.odb: $(TILE_DIR)/1_synth.v $(call tile_sources,flow/tile/scan_swap.py)
	$(call run_stage,$(TILE_DIR),2_1_scan,$(tile_env) $(openroad_python) flow/tile/scan_swap.py)

$(TILE_DIR)/2_2_floorplan.odb: $(TILE_DIR)/2_1_scan.odb $(TILE_DIR)/settings/floorplan $(call tile_sources,flow/tile/floorplan.py)
	$(call run_stage,$(TILE_DIR),2_2_floorplan,$(tile_env) CORE_UTILISATION=$(TILE_UTILISATION) \
		CORE_MARGIN=$(TILE_CORE_MARGIN) $(openroad_python) flow/tile/floorplan.py)

$(TILE_DIR)/2_3_pins.odb: $(TILE_DIR)/2_2_floorplan.odb $(call tile_sources,flow/tile/pins.py)
	$(call run_stage,$(TILE_DIR),2_3_pins,$(tile_env) $(openroad_python) flow/tile/pins.py)

$(TILE_DIR)/2_4_pdn.odb: $(TILE_DIR)/2_3_pins.odb $(call tile_sources,flow/tile/pdn.tcl)
	$(call run_stage,$(TILE_DIR),2_4_pdn,$(tile_env) $(openroad_tcl) flow/tile/pdn.tcl)

$(TILE_DIR)/2_5_taps.odb: $(TILE_DIR)/2_4_pdn.odb $(call tile_sources,flow/tile/taps.tcl)
	$(call run_stage,$(TILE_DIR),2_5_taps,$(tile_env) $(openroad_tcl) flow/tile/taps.tcl)

# 3 Placement
TILE_SDC := $(call content,constraints/$(TILE).sdc)

$(TILE_DIR)/3_1_gplace.odb: $(TILE_DIR)/2_5_taps.odb $(TILE_DIR)/settings/gplace $(TILE_SDC) $(call tile_sources,flow/tile/global_place.tcl)
	$(call run_stage,$(TILE_DIR),3_1_gplace,$(tile_env) PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
		$(openroad_tcl) flow/tile/global_place.tcl)

$(TILE_DIR)/3_2_scan.odb: $(TILE_DIR)/3_1_gplace.odb $(call tile_sources,flow/tile/scan_stitch.py)
	$(call run_stage,$(TILE_DIR),3_2_scan,$(tile_env) $(openroad_python) flow/tile/scan_stitch.py)

$(TILE_DIR)/3_3_resized.odb: $(TILE_DIR)/3_2_scan.odb $(TILE_SDC) $(call tile_sources,flow/tile/resize.tcl)
	$(call run_stage,$(TILE_DIR),3_3_resized,$(tile_env) $(openroad_tcl) flow/tile/resize.tcl)

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/3_3_resized.odb $(call tile_sources,flow/tile/detail_place.tcl)
	$(call run_stage,$(TILE_DIR),3_place,$(tile_env) $(openroad_tcl) flow/tile/detail_place.tcl)

$(TILE_DIR)/3_place.def: $(TILE_DIR)/3_place.odb ;

# Checks in both modes: check_setup, supplies and, once legal, placement
$(TILE_DIR)/checks/%: STAGE = $(basename $(notdir $@))
$(TILE_DIR)/checks/%: MODE = $(subst .,,$(suffix $@))
$(TILE_DIR)/checks/3_2_scan.func $(TILE_DIR)/checks/3_2_scan.shift: $(TILE_DIR)/3_2_scan.odb
$(TILE_DIR)/checks/3_place.func $(TILE_DIR)/checks/3_place.shift: $(TILE_DIR)/3_place.odb
$(TILE_DIR)/checks/%: $(TILE_SDC) $(call tile_sources,flow/tile/check.tcl)
	$(call run_stage,$(TILE_DIR),check_$(STAGE)_$(MODE),$(tile_env) CHECK_STAGE=$(STAGE) CHECK_MODE=$(MODE) \
		CHECK_PLACEMENT=$(if $(filter 3_place,$(STAGE)),1,0) $(openroad_tcl) flow/tile/check.tcl)
	@mkdir -p $(@D) && touch $@

# Reports at SS and FF, and the picture
$(TILE_DIR)/reports/3_place_%_summary.txt: $(TILE_DIR)/3_place.odb $(TILE_SDC) $(call tile_sources,flow/tile/report.tcl)
	$(call run_stage,$(TILE_DIR),report_$*,$(tile_env) REPORT_CORNER=$* $(openroad_tcl) flow/tile/report.tcl)

$(TILE_DIR)/reports/3_place.png: $(TILE_DIR)/3_place.odb $(call tile_sources,flow/tile/image.py)
	$(call run_stage,$(TILE_DIR),image,$(tile_env) $(openroad_python) flow/tile/image.py 3_place $@)

# 4 Clock tree, then setup and hold repair on the built tree
# Hold is repaired with a margin for the few picoseconds that flat timing of
# the top reads worse than the tile alone. The 80 ps chain budget on res_in
# and tok_in is already in the constraints.
TILE_HOLD_MARGIN_PS := 10
tile_settings.cts_repair = $(TILE_HOLD_MARGIN_PS)

$(TILE_DIR)/4_1_cts.odb: $(TILE_DIR)/3_place.odb $(TILE_SDC) $(call tile_sources,flow/tile/cts.tcl)
	$(call run_stage,$(TILE_DIR),4_1_cts,$(tile_env) $(openroad_tcl) flow/tile/cts.tcl)

$(TILE_DIR)/4_2_setup.odb: $(TILE_DIR)/4_1_cts.odb $(TILE_SDC) $(call tile_sources,flow/tile/cts_repair.tcl)
	$(call run_stage,$(TILE_DIR),4_2_setup,$(tile_env) $(openroad_tcl) flow/tile/cts_repair.tcl)

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/4_2_setup.odb $(TILE_DIR)/settings/cts_repair $(TILE_SDC) \
	$(call tile_sources,flow/tile/cts_hold.tcl)
	$(call run_stage,$(TILE_DIR),4_cts,$(tile_env) HOLD_MARGIN=$(TILE_HOLD_MARGIN_PS) \
		$(openroad_tcl) flow/tile/cts_hold.tcl)

# 5 Global route, antennas and repair on routed parasitics
TILE_LAYER_ADJUSTMENT := 0.25
tile_settings.global_route = $(TILE_LAYER_ADJUSTMENT) $(TILE_HOLD_MARGIN_PS)

$(TILE_DIR)/5_global_route.odb: $(TILE_DIR)/4_cts.odb $(TILE_DIR)/settings/global_route $(TILE_SDC) \
	$(call tile_sources,flow/tile/global_route.tcl)
	$(call run_stage,$(TILE_DIR),5_global_route,$(tile_env) LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT) \
		HOLD_MARGIN=$(TILE_HOLD_MARGIN_PS) $(openroad_tcl) flow/tile/global_route.tcl)

# 6 Detailed route, fill and the final database
$(TILE_DIR)/6_1_detail_route.odb: $(TILE_DIR)/5_global_route.odb $(call tile_sources,flow/tile/detail_route.tcl)
	$(call run_stage,$(TILE_DIR),6_1_detail_route,$(tile_env) $(openroad_tcl) flow/tile/detail_route.tcl)

# Setup left after routing is mended by Vt swaps on the routed database
TILE_ECO_SETUP_MARGIN_PS := 5
tile_settings.eco = $(TILE_ECO_SETUP_MARGIN_PS)

$(TILE_DIR)/6_1_detail_route.spef: $(TILE_DIR)/6_1_detail_route.odb $(call tile_sources,flow/tile/extract.tcl)
	$(call run_stage,$(TILE_DIR),6_1_extract,$(tile_env) EXTRACT_STAGE=6_1_detail_route \
		$(openroad_tcl) flow/tile/extract.tcl)

$(TILE_DIR)/6_2_eco.odb: $(TILE_DIR)/6_1_detail_route.odb $(TILE_DIR)/6_1_detail_route.spef \
	$(TILE_DIR)/settings/eco $(TILE_SDC) \
	$(call tile_sources,flow/tile/eco.tcl)
	$(call run_stage,$(TILE_DIR),6_2_eco,$(tile_env) ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN_PS) \
		$(openroad_tcl) flow/tile/eco.tcl)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_2_eco.odb $(call tile_sources,flow/tile/final.tcl)
	$(call run_stage,$(TILE_DIR),6_final,$(tile_env) $(openroad_tcl) flow/tile/final.tcl)

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.spef $(TILE_DIR)/6_final.v: $(TILE_DIR)/6_final.odb ;

$(TILE_DIR)/6_final_wires.txt: $(TILE_DIR)/6_final.odb $(call content,flow/common/wire_boxes.py)
	$(call run_stage,$(TILE_DIR),6_wires,$(openroad_python) flow/common/wire_boxes.py $< $@)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final_wires.txt $(call tile_sources,flow/common/stream.py)
	$(call run_stage,$(TILE_DIR),6_gds,klayout -zz -rd platform_dir=$(PLATFORM_DIR) \
		-rd design_name=$(TILE) -rd def_file=$< -rd gds_file=$@ -rd wire_boxes=$(TILE_DIR)/6_final_wires.txt \
		-r flow/common/stream.py)

# Timing after each stage at SS and FF: placement parasitics after the tree,
# extracted ones at the end
$(TILE_DIR)/reports/4_cts_%_summary.txt: $(TILE_DIR)/4_cts.odb $(TILE_SDC) $(call tile_sources,flow/tile/stage_report.tcl)
	$(call run_stage,$(TILE_DIR),report_4_cts_$*,$(tile_env) REPORT_STAGE=4_cts REPORT_CORNER=$* \
		$(openroad_tcl) flow/tile/stage_report.tcl)

$(TILE_DIR)/reports/6_final_%_summary.txt: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(TILE_SDC) \
	$(call tile_sources,flow/tile/stage_report.tcl)
	$(call run_stage,$(TILE_DIR),report_6_final_$*,$(tile_env) REPORT_STAGE=6_final REPORT_CORNER=$* \
		REPORT_SPEF=$(TILE_DIR)/6_final.spef $(openroad_tcl) flow/tile/stage_report.tcl)

$(TILE_DIR)/reports/6_final.png: $(TILE_DIR)/6_final.odb $(call tile_sources,flow/tile/image.py)
	$(call run_stage,$(TILE_DIR),image_6_final,$(tile_env) $(openroad_python) flow/tile/image.py 6_final $@)

$(TILE_DIR)/reports/6_final_congestion.png: $(TILE_DIR)/6_final.odb $(call content,flow/common/congestion.py flow/common/png.py)
	$(call run_stage,$(TILE_DIR),congestion_6_final,$(openroad_python) flow/common/congestion.py $< $@ \
		$(TILE_DIR)/reports/6_final_congestion.txt)

.PHONY: tile-cts tile-route tile-final
tile-cts: $(TILE_DIR)/4_cts.odb $(TILE_DIR)/reports/4_cts_SS_summary.txt $(TILE_DIR)/reports/4_cts_FF_summary.txt
tile-route: $(TILE_DIR)/6_1_detail_route.odb
tile-final: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.gds $(TILE_DIR)/reports/6_final_SS_summary.txt \
	$(TILE_DIR)/reports/6_final_FF_summary.txt $(TILE_DIR)/reports/6_final.png \
	$(TILE_DIR)/reports/6_final_congestion.png

# Views, one corner per session
# They come from the final tile with its extracted parasitics. CI takes them
# from the placed tile instead (TILE_VIEW_STAGE=3_place), with ideal clocks,
# so that the top can be placed in minutes.
TILE_VIEW_STAGE ?= 6_final
tile_view_inputs.6_final = $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef
tile_view_inputs.3_place = $(TILE_DIR)/3_place.odb
tile_settings.views = $(TILE_VIEW_STAGE)

$(TILE_DIR)/views/$(TILE)_slow.lib: CORNER = SS
$(TILE_DIR)/views/$(TILE)_typical.lib: CORNER = TT
$(TILE_DIR)/views/$(TILE)_fast.lib: CORNER = FF
$(TILE_DIR)/views/$(TILE)_%.lib: $(tile_view_inputs.$(TILE_VIEW_STAGE)) $(TILE_DIR)/settings/views $(TILE_SDC) \
	$(call tile_sources,flow/tile/views.tcl)
	$(call run_stage,$(TILE_DIR),views_$*,$(tile_env) VIEW_CORNER=$(CORNER) VIEW_NAME=$* \
		VIEW_STAGE=$(TILE_VIEW_STAGE) $(openroad_tcl) flow/tile/views.tcl)

$(TILE_DIR)/views/$(TILE).lef: $(TILE_DIR)/views/$(TILE)_slow.lib ;

tile-clean:
	rm -rf $(TILE_DIR) $(SUMS)
