# dpe: synthesis to placement, with the 16 tiles as macros from their views

TOP := dpe
TOP_DIR := $(BUILD)/$(TOP)

# Tile views from the tile flow
TOP_TILE_VIEWS ?= $(BUILD)/dpe_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/dpe_tile.lef
TOP_TILE_LIB_SLOW ?= $(TOP_TILE_VIEWS)/dpe_tile_slow.lib
TOP_TILE_LIB_TYPICAL ?= $(TOP_TILE_VIEWS)/dpe_tile_typical.lib
TOP_TILE_LIB_FAST ?= $(TOP_TILE_VIEWS)/dpe_tile_fast.lib

# Synthesis
TOP_RTL := $(addprefix rtl/,dpe_sync.sv dpe_clock_gate.sv dpe_skid.sv dpe_broadcast.sv dpe_weight_seq.sv \
	dpe_stall_ctrl.sv dpe_drain.sv dpe_apb_regs.sv dpe.sv)
TOP_CLOCK_PERIOD := 1000
TOP_CELL_ESTIMATE := 14000

# Floorplan, in um
TOP_WEST_STRIP := 20
TOP_EAST_STRIP := 18
TOP_SOUTH_STRIP := 10
TOP_CHANNEL := 12
TOP_ROW_HALO := 1.08
# Width of the repeater column in the middle of each vertical channel (um)
TOP_REPEATER_COLUMN := 2.592
TOP_MIN_ROW := 14
TOP_TAP_DISTANCE := 25

# Routing and power layers
TOP_MIN_LAYER := M2
TOP_MAX_LAYER := M7
TOP_POWER_LAYERS := M8 M9

# Placement
TOP_PLACE_DENSITY := 0.55

# Clock tree, repair and routing
# Hold is repaired with the margin that flat timing reads worse across the
# tile boundary than the tile views do.
TOP_HOLD_MARGIN := 10
# The clk inputs' paths are repaired against minimum delays this much lower (ps),
# since the flat timing run counts them from a reference earlier at FF than the
# top's own mean (8.7 ps on top route 13). 0 by default: top route 14 ran with
# 15, and the routed wires took up to 19 ps of it from the scan inputs into the
# synchronisers' first stages, so that the flat run missed hold by 7.9 ps at FF
TOP_INPUT_HOLD_MARGIN ?= 0
# 1: the port registers levelled to the mean of the top's registers at the end
# of the clock tree stage and of the first global route's repair
# (level_port_registers in flow/top/session.tcl). Off by default: in top route
# 14 the levelling left the late branch at +21.6 ps at the first global route,
# and the later repair and routed wires took it to 41.1 ps at SS
TOP_PORT_LEVELLING ?= 0
# 1: the global route's repair runs its slew and capacitance repair again after
# the setup repair, whose buffer removal can hand a removed buffer's loads to
# the net above (a BUFx5 on 59 pins at 411.9 ps in top route 14's first try).
# Off by default, so that the flow builds top route 13
TOP_GRT_SLEW_AFTER_SETUP ?= 0
TOP_LAYER_ADJUSTMENT := 0.25
# 1: the top's clock gates and ungated registers on a tree of our own instead of
# the tree builder's (flow/top/gate_tree.tcl). Routed in top route 12, where it
# met the insertion limit and cut the skew at SS by 25 ps, but the routed
# database missed hold by 29.6 ps at FF on scan_in[0], more than the timing
# ECO's Vt swaps can take, so the default stays on the tree builder's tree
# above them, as in the signed-off top route 10
TOP_GATE_TREE ?= 0
# The timing ECO swaps cells to LVT on paths with less setup slack than this, in ps
TOP_ECO_SETUP_MARGIN := 5
# The ECO on the routed and extracted top (flow/top/eco_ports.tcl): clk port
# registers more than TOP_ECO_PORT_WINDOW ps after the top registers' mean
# move their clock pins up their branch, those more than
# TOP_ECO_PORT_EARLY_WINDOW ps before it get a pad, and hold is repaired to
# TOP_ECO_HOLD_MARGIN ps with the clk inputs' minimum delays
# TOP_ECO_INPUT_HOLD_MARGIN ps lower, for the flat timing run of both levels
TOP_ECO_PORTS ?= 1
TOP_ECO_PORT_WINDOW := 20
TOP_ECO_PORT_EARLY_WINDOW := 20
TOP_ECO_INPUT_HOLD_MARGIN := 20
TOP_ECO_HOLD_MARGIN := 2

TOP_SDC_FUNC := constraints/dpe.func.sdc
TOP_SDC_SHIFT := constraints/dpe.shift.sdc

# The picture reads the LEFs itself
TOP_IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_TILE_LEF)

top_env = DESIGN_NAME=$(TOP) BUILD_DIR=$(TOP_DIR) TOP_BUILD=$(TOP_DIR) \
	TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TOP_TILE_LIB_TYPICAL=$(TOP_TILE_LIB_TYPICAL) \
	TOP_TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
	TOP_RTL="$(TOP_RTL)" TOP_CLOCK_PERIOD=$(TOP_CLOCK_PERIOD) TOP_CELL_ESTIMATE=$(TOP_CELL_ESTIMATE) \
	TOP_WEST_STRIP=$(TOP_WEST_STRIP) TOP_EAST_STRIP=$(TOP_EAST_STRIP) TOP_SOUTH_STRIP=$(TOP_SOUTH_STRIP) \
	TOP_CHANNEL=$(TOP_CHANNEL) TOP_ROW_HALO=$(TOP_ROW_HALO) TOP_REPEATER_COLUMN=$(TOP_REPEATER_COLUMN) TOP_MIN_ROW=$(TOP_MIN_ROW) \
	TOP_TAP_DISTANCE=$(TOP_TAP_DISTANCE) TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN) \
	TOP_PORT_LEVELLING=$(TOP_PORT_LEVELLING) TOP_GRT_SLEW_AFTER_SETUP=$(TOP_GRT_SLEW_AFTER_SETUP) \
	TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) TOP_GATE_TREE=$(TOP_GATE_TREE) TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT)
top_sources = $(call content,$(COMMON_SOURCES) flow/top/libraries.tcl $(1))
top_lef = $(call content,$(TOP_TILE_LEF))
top_libs = $(call content,$(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST))
top_sdc = $(call content,$(TOP_SDC_FUNC) $(TOP_SDC_SHIFT))
# The layout stages read the functional SDC alone
top_flow_sdc = $(call content,$(TOP_SDC_FUNC))

# Settings stamps: a stage reruns when its own settings change
top_settings.synth = $(TOP_RTL) $(TOP_CLOCK_PERIOD) $(TOP_CELL_ESTIMATE)
top_settings.floorplan = $(TOP_WEST_STRIP) $(TOP_EAST_STRIP) $(TOP_SOUTH_STRIP) $(TOP_CHANNEL) \
	$(TOP_ROW_HALO) $(TOP_REPEATER_COLUMN) $(TOP_MIN_ROW) $(TOP_TAP_DISTANCE)
top_settings.place = $(TOP_PLACE_DENSITY) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER)
top_settings.repair = $(TOP_HOLD_MARGIN) $(TOP_INPUT_HOLD_MARGIN)
top_settings.clock = $(TOP_GATE_TREE) $(TOP_PORT_LEVELLING)
top_settings.global_route = $(TOP_LAYER_ADJUSTMENT) $(TOP_HOLD_MARGIN) $(TOP_INPUT_HOLD_MARGIN) $(TOP_PORT_LEVELLING) $(TOP_GRT_SLEW_AFTER_SETUP)
top_settings.eco = $(TOP_ECO_SETUP_MARGIN) $(TOP_INPUT_HOLD_MARGIN)
top_settings.eco_ports = $(TOP_ECO_PORT_WINDOW) $(TOP_ECO_PORT_EARLY_WINDOW) $(TOP_ECO_INPUT_HOLD_MARGIN) $(TOP_ECO_HOLD_MARGIN)

$(TOP_DIR)/settings/%: FORCE
	@mkdir -p $(@D)
	@echo '$(top_settings.$*)' | cmp -s - $@ || echo '$(top_settings.$*)' > $@

# The stamps of the tile views need the views built first
$(SUMS)/$(TOP_TILE_LEF).md5: $(TOP_TILE_LEF)
$(SUMS)/$(TOP_TILE_LIB_SLOW).md5: $(TOP_TILE_LIB_SLOW)
$(SUMS)/$(TOP_TILE_LIB_FAST).md5: $(TOP_TILE_LIB_FAST)

.PHONY: top top-synth top-scan top-floorplan top-place top-checks top-image ci-top
.PHONY: check-floorplan check-floorplan-top check-floorplan-tile

top: top-place top-checks top-image check-floorplan-top
top-synth: $(TOP_DIR)/1_synth.v
top-scan: $(TOP_DIR)/2_scan.odb
top-floorplan: $(TOP_DIR)/3_floorplan.odb
top-place: $(TOP_DIR)/4_place.odb
top-checks: $(TOP_DIR)/checks/4_place.func $(TOP_DIR)/checks/4_place.shift
top-image: $(TOP_DIR)/reports/4_place.png

# Continuous integration: the top through placement, its checks, and the floorplan targets of both levels
CI_TARGETS += ci-top
ci-top: top-checks check-floorplan

# 1 Synthesis
# The tile is a black box from its Liberty view, whose ports follow its RTL.
# Every stage reads the views, so they are built first.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/settings/synth $(call top_sources,$(TOP_RTL) rtl/dpe_tile.sv flow/top/synth.tcl) \
	| $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_TYPICAL) $(TOP_TILE_LIB_FAST)
	$(call run_stage,$(TOP_DIR),1_synth,$(top_env) $(YOSYS) -c flow/top/synth.tcl)

# 2 Scan flops
$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/1_synth.v $(top_lef) $(call top_sources,flow/top/scan.tcl)
	$(call run_stage,$(TOP_DIR),2_scan,$(top_env) $(openroad_tcl) flow/top/scan.tcl)

# 3 Floorplan, tiles, rows, taps, pins and power grid
$(TOP_DIR)/3_floorplan.odb: $(TOP_DIR)/2_scan.odb $(TOP_DIR)/settings/floorplan $(top_lef) \
	$(call top_sources,flow/top/floorplan.tcl flow/top/pdn.tcl)
	$(call run_stage,$(TOP_DIR),3_floorplan,$(top_env) $(openroad_tcl) flow/top/floorplan.tcl)

# 4 Placement and timing at SS and FF
$(TOP_DIR)/4_1_gplace.odb: $(TOP_DIR)/3_floorplan.odb $(TOP_DIR)/settings/place $(top_libs) $(top_flow_sdc) \
	$(call top_sources,flow/top/global_place.tcl flow/top/stitch.tcl flow/top/scan_enable_tree.tcl \
	flow/top/port_buffers.tcl flow/top/port_names.tcl)
	$(call run_stage,$(TOP_DIR),4_1_gplace,$(top_env) $(openroad_tcl) flow/top/global_place.tcl)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_1_gplace.odb $(TOP_DIR)/settings/place $(top_libs) $(top_flow_sdc) \
	$(call top_sources,flow/top/place.tcl)
	$(call run_stage,$(TOP_DIR),4_place,$(top_env) $(openroad_tcl) flow/top/place.tcl)

$(TOP_DIR)/4_place.def: $(TOP_DIR)/4_place.odb ;

# Checks in both modes: constraints, supplies and placement
$(TOP_DIR)/checks/4_place.%: $(TOP_DIR)/4_place.odb $(top_sdc) $(call top_sources,flow/top/check.tcl)
	$(call run_stage,$(TOP_DIR),check_4_place_$*,$(top_env) CHECK_MODE=$* $(openroad_tcl) flow/top/check.tcl)
	@mkdir -p $(@D) && touch $@

$(TOP_DIR)/reports/4_place.png: $(TOP_DIR)/4_place.def $(call top_sources,flow/top/image.py)
	$(call run_stage,$(TOP_DIR),4_image,TOP_LEFS="$(TOP_IMAGE_LEFS)" $(PYTHON) flow/top/image.py $< $@)

# 5 Clock trees, then setup and hold repair
$(TOP_DIR)/5_1_cts.odb: $(TOP_DIR)/4_place.odb $(TOP_DIR)/settings/clock $(top_libs) $(top_flow_sdc) \
	$(call top_sources,flow/top/session.tcl flow/top/cts.tcl flow/top/gate_tree.tcl)
	$(call run_stage,$(TOP_DIR),5_1_cts,$(top_env) $(openroad_tcl) flow/top/cts.tcl)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_1_cts.odb $(TOP_DIR)/settings/repair $(top_flow_sdc) \
	$(call top_sources,flow/top/session.tcl flow/top/cts_repair.tcl)
	$(call run_stage,$(TOP_DIR),5_cts,$(top_env) $(openroad_tcl) flow/top/cts_repair.tcl)

# 6 Global route and repair on its parasitics, twice, then a global route of the repaired design
$(TOP_DIR)/6_1_grt_repair.odb: $(TOP_DIR)/5_cts.odb $(TOP_DIR)/settings/global_route $(top_flow_sdc) \
	$(call top_sources,flow/top/session.tcl flow/top/global_route_repair.tcl flow/top/clock_leaves.tcl \
	flow/top/port_buffers.tcl flow/top/port_names.tcl)
	$(call run_stage,$(TOP_DIR),6_1_grt_repair,$(top_env) TOP_GRT_FROM=5_cts TOP_GRT_TO=6_1_grt_repair \
		TOP_GRT_LEAVES=1 $(openroad_tcl) flow/top/global_route_repair.tcl)

$(TOP_DIR)/6_2_grt_repair.odb: $(TOP_DIR)/6_1_grt_repair.odb $(TOP_DIR)/settings/global_route $(top_flow_sdc) \
	$(call top_sources,flow/top/session.tcl flow/top/global_route_repair.tcl flow/top/clock_leaves.tcl \
	flow/top/port_buffers.tcl flow/top/port_names.tcl)
	$(call run_stage,$(TOP_DIR),6_2_grt_repair,$(top_env) TOP_GRT_FROM=6_1_grt_repair TOP_GRT_TO=6_2_grt_repair \
		TOP_GRT_LEAVES=0 $(openroad_tcl) flow/top/global_route_repair.tcl)

$(TOP_DIR)/6_global_route.odb: $(TOP_DIR)/6_2_grt_repair.odb $(TOP_DIR)/settings/global_route \
	$(call top_sources,flow/top/session.tcl flow/top/global_route.tcl)
	$(call run_stage,$(TOP_DIR),6_global_route,$(top_env) $(openroad_tcl) flow/top/global_route.tcl)

# 7 Detailed route, optionally repaired and routed again, 8 extraction, timing ECO, fill and
# the final database
$(TOP_DIR)/7_detail_route.odb: $(TOP_DIR)/6_global_route.odb $(call top_sources,flow/top/session.tcl flow/top/detail_route.tcl)
	$(call run_stage,$(TOP_DIR),7_detail_route,$(top_env) $(openroad_tcl) flow/top/detail_route.tcl)

# Port buffers, wide clock leaves and repair on the routed database, and
# routes of the nets they change (see flow/top/eco_route.tcl); off by default.
# On top route 12 it took the hold misses with 4 buffers, but its detailed
# route then held 1,737 M1 and M2 spacing violations through two passes
# unchanged, and was stopped.
TOP_ECO_ROUTE ?= 0
# Hold buffers on the routed and extracted top where the flow's constraints,
# with the clk inputs' hold margin, still miss, and routes of their nets
# (flow/top/eco_hold.tcl); off by default. On top route 14 it put 4 hold
# buffers on scan inputs, and its detailed route, which visits the whole die,
# held 1,392 M1 and M2 spacing violations through its second pass unchanged,
# as the ECO of top route 12 had, and was stopped
TOP_ECO_HOLD ?= 0
TOP_ROUTED := $(strip $(if $(filter 1,$(TOP_ECO_ROUTE)),7_2_eco_route,$(if $(filter 1,$(TOP_ECO_HOLD)),7_3_eco_hold,\
	$(if $(filter 1,$(TOP_ECO_PORTS)),7_4_eco_ports_route,7_detail_route))))
top_settings.final = $(TOP_ROUTED)

$(TOP_DIR)/7_1_extract.spef: $(TOP_DIR)/7_detail_route.odb $(call top_sources,flow/top/session.tcl flow/top/extract.tcl)
	$(call run_stage,$(TOP_DIR),7_1_extract,$(top_env) TOP_EXTRACT_FROM=7_detail_route TOP_EXTRACT_TO=7_1_extract \
		$(openroad_tcl) flow/top/extract.tcl)

$(TOP_DIR)/7_2_eco_route.odb: $(TOP_DIR)/7_detail_route.odb $(TOP_DIR)/7_1_extract.spef $(TOP_DIR)/settings/repair \
	$(top_flow_sdc) $(call top_sources,flow/top/session.tcl flow/top/eco_route.tcl \
	flow/top/port_buffers.tcl flow/top/port_names.tcl flow/top/clock_leaves.tcl)
	$(call run_stage,$(TOP_DIR),7_2_eco_route,$(top_env) $(openroad_tcl) flow/top/eco_route.tcl)

$(TOP_DIR)/7_3_eco_hold.odb: $(TOP_DIR)/7_detail_route.odb $(TOP_DIR)/7_1_extract.spef $(TOP_DIR)/settings/repair \
	$(top_flow_sdc) $(call top_sources,flow/top/session.tcl flow/top/eco_hold.tcl)
	$(call run_stage,$(TOP_DIR),7_3_eco_hold,$(top_env) $(openroad_tcl) flow/top/eco_hold.tcl)

# Port registers levelled and hold repaired with the clk inputs' margin on
# the routed database, then every net routed again from its guide
$(TOP_DIR)/7_4_eco_ports.odb: $(TOP_DIR)/7_detail_route.odb $(TOP_DIR)/7_1_extract.spef $(TOP_DIR)/settings/eco_ports \
	$(top_flow_sdc) $(call top_sources,flow/top/session.tcl flow/top/eco_ports.tcl)
	$(call run_stage,$(TOP_DIR),7_4_eco_ports,$(top_env) TOP_ECO_PORT_WINDOW=$(TOP_ECO_PORT_WINDOW) \
		TOP_ECO_PORT_EARLY_WINDOW=$(TOP_ECO_PORT_EARLY_WINDOW) TOP_ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) \
		TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(openroad_tcl) flow/top/eco_ports.tcl)

$(TOP_DIR)/7_4_eco_ports_route.odb: $(TOP_DIR)/7_4_eco_ports.odb \
	$(call top_sources,flow/top/session.tcl flow/top/eco_detail_route.tcl)
	$(call run_stage,$(TOP_DIR),7_4_eco_ports_route,$(top_env) TOP_ECO_FROM=7_4_eco_ports \
		$(openroad_tcl) flow/top/eco_detail_route.tcl)

$(TOP_DIR)/8_1_extract.spef: $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_DIR)/settings/final \
	$(call top_sources,flow/top/session.tcl flow/top/extract.tcl)
	$(call run_stage,$(TOP_DIR),8_1_extract,$(top_env) TOP_EXTRACT_FROM=$(TOP_ROUTED) TOP_EXTRACT_TO=8_1_extract \
		$(openroad_tcl) flow/top/extract.tcl)

# Timing ECO on the extracted database (Vt swaps), fill, and the final database, netlist and parasitics
$(TOP_DIR)/8_final.odb: $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_DIR)/8_1_extract.spef $(TOP_DIR)/settings/eco \
	$(TOP_DIR)/settings/final $(top_flow_sdc) $(call top_sources,flow/top/session.tcl flow/top/eco.tcl flow/top/port_names.tcl)
	$(call run_stage,$(TOP_DIR),8_final,$(top_env) TOP_ROUTED=$(TOP_ROUTED) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		$(openroad_tcl) flow/top/eco.tcl)

$(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.spef $(TOP_DIR)/8_final.v: $(TOP_DIR)/8_final.odb ;

$(TOP_DIR)/8_final_wires.txt: $(TOP_DIR)/8_final.odb $(call content,flow/common/wire_boxes.py)
	$(call run_stage,$(TOP_DIR),8_wires,$(openroad_python) flow/common/wire_boxes.py $< $@)

$(TOP_DIR)/8_final.gds: $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final_wires.txt $(BUILD)/dpe_tile/6_final.gds \
	$(call top_sources,flow/common/stream.py)
	$(call run_stage,$(TOP_DIR),8_gds,klayout -zz -rd platform_dir=$(PLATFORM_DIR) \
		-rd design_name=$(TOP) -rd def_file=$< -rd gds_file=$@ -rd macro_lefs=$(TOP_TILE_LEF) \
		-rd macro_gds=$(BUILD)/dpe_tile/6_final.gds -rd wire_boxes=$(TOP_DIR)/8_final_wires.txt \
		-r flow/common/stream.py)

$(TOP_DIR)/reports/%.png: $(TOP_DIR)/%.def $(call top_sources,flow/top/image.py)
	$(call run_stage,$(TOP_DIR),image_$*,TOP_LEFS="$(TOP_IMAGE_LEFS)" $(PYTHON) flow/top/image.py $< $@)

# Views of the final top for the chip, in each mode at SS, TT and FF, one mode and corner per session:
# a late view (for setup at the chip) and an early one (for hold) from each session
top_view_corner.slow := SS
top_view_corner.typical := TT
top_view_corner.fast := FF
TOP_VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,slow typical fast,\
	$(TOP_DIR)/views/dpe_$(mode)_$(corner).lib $(TOP_DIR)/views/dpe_$(mode)_$(corner)_early.lib))

$(TOP_DIR)/views/dpe_%_early.lib: $(TOP_DIR)/views/dpe_%.lib ;

$(TOP_DIR)/views/dpe_%.lib: $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.spef $(top_sdc) \
	$(call top_sources,flow/top/views.tcl flow/top/ocv_adders.tcl) | $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_TYPICAL) $(TOP_TILE_LIB_FAST)
	$(call run_stage,$(TOP_DIR),views_$*,$(top_env) TOP_VIEW_MODE=$(word 1,$(subst _, ,$*)) \
		TOP_VIEW_CORNER=$(top_view_corner.$(word 2,$(subst _, ,$*))) TOP_VIEW_NAME=$* $(openroad_tcl) flow/top/views.tcl)

$(TOP_DIR)/views/dpe.lef: $(TOP_DIR)/views/dpe_func_slow.lib ;

# The scan chains as the chip's test needs them, traced on both final databases
$(TOP_DIR)/views/dpe_scan_chains.txt: $(TOP_DIR)/8_final.odb $(BUILD)/dpe_tile/6_final.odb \
	$(call top_sources,flow/top/scan_description.py)
	@mkdir -p $(@D)
	$(call run_stage,$(TOP_DIR),scan_description,$(openroad_python) flow/top/scan_description.py $< \
		$(BUILD)/dpe_tile/6_final.odb $@)

.PHONY: top-views
top-views: $(TOP_DIR)/views/dpe.lef $(TOP_VIEW_LIBS) $(TOP_DIR)/views/dpe_scan_chains.txt

.PHONY: top-cts top-route top-final
top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/7_detail_route.odb
top-final: $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.gds $(TOP_DIR)/reports/8_final.png \
	$(TOP_DIR)/reports/8_final_congestion.png

$(TOP_DIR)/reports/8_final_congestion.png: $(TOP_DIR)/8_final.odb $(call content,flow/common/congestion.py flow/common/png.py)
	$(call run_stage,$(TOP_DIR),congestion_8_final,$(openroad_python) flow/common/congestion.py $< $@ \
		$(TOP_DIR)/reports/8_final_congestion.txt)

# Floorplan and scan targets of both levels
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-top: $(TOP_DIR)/4_place.odb
	$(openroad_python) flow/check_floorplan.py $(TOP) $< \
		--setting channel=$(TOP_CHANNEL) --setting west_strip=$(TOP_WEST_STRIP) \
		--setting east_strip=$(TOP_EAST_STRIP) --setting south_strip=$(TOP_SOUTH_STRIP) \
		--setting max_layer=$(TOP_MAX_LAYER) --setting "power_layers=$(TOP_POWER_LAYERS)"

# The tile's own settings: its utilisation from tile.mk, its top layer from the kit settings
check-floorplan-tile: $(BUILD)/dpe_tile/3_place.odb $(BUILD)/dpe_tile/2_5_taps.odb
	$(openroad_python) flow/check_floorplan.py dpe_tile $< --floorplan $(BUILD)/dpe_tile/2_5_taps.odb \
		--setting utilisation=$(TILE_UTILISATION) \
		--setting max_layer=$(shell sed -n 's/^set max_signal_layer //p' flow/common/platform.tcl)

top-clean:
	rm -rf $(TOP_DIR)
