ifndef orfs
include tools/flow.mk
endif

TOP := mxu_top
TOP_BUILD := build/$(TOP)
TOP_CONFIG := flow/top/config.mk
TOP_SDC := constraints/$(TOP).sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/grade.tcl
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_BASE := $(TOP_BUILD)/base
TOP_PATCH_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/patch

# The layout is built from the current RTL's netlist. A metal-only change
# sets TOP_LAYOUT_NETLIST to the netlist of the release whose base layers it
# keeps, and TOP_PATCH to its change script.
TOP_LAYOUT_NETLIST ?= $(TOP_NETLIST)
TOP_THREADS ?= 6

# The tile's views that the top is laid out on: the signed-off tile's
# hand-off views (tile-handoff). CI lays the top out on the placed tile's
# views instead (build/mxu_tile/views).
TOP_TILE_VIEWS ?= build/mxu_tile/views_final
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/mxu_tile.lef
TOP_TILE_SLOW := $(TOP_TILE_VIEWS)/mxu_tile_ss.lib
TOP_TILE_FAST := $(TOP_TILE_VIEWS)/mxu_tile_ff.lib
TOP_TILE_GDS ?= build/mxu_tile/mxu_tile.gds
export TOP_TILE_VIEWS TOP_TILE_GDS

# Cells that neither synthesis nor repair may use: the platform's list, flops
# without a scan twin, SLVT flops and clock gates. Synthesis leaves RVT to
# the ports' driving cell; layout takes it for hold repair and the power
# recovery.
TOP_DONT_USE_COMMON := *x1p*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRH* DHL* DLL* \
	DFFHQN*_ASAP7_75t_SL
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE_COMMON) *xp*_ASAP7* ICG*_ASAP7_75t_SL *_ASAP7_75t_R

# Layout keeps the platform's whole list. The HB1xp67 to HB4xp67 delay
# cells, once freed for hold repair, broke the kit's deck in and beside
# them (V0.AUX, GCUT.AUX).
TOP_DONT_USE := $(TOP_DONT_USE_COMMON) ICG* *xp*_ASAP7*

TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_LEFS := $(SYNTH_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_TILE_LEF)
TOP_PORT_HOLD_EXTRA := $(shell awk '/^export TOP_PORT_HOLD_EXTRA/ {print $$4}' $(TOP_CONFIG))
TOP_STAGE_VARS = TOP_PORT_HOLD_EXTRA=$(TOP_PORT_HOLD_EXTRA) TOP_SLOW_LIBS='$(strip $(call asap7_libs,SS,LVT RVT SLVT) $(TOP_TILE_SLOW))' \
	TOP_FAST_LIBS='$(strip $(call asap7_libs,FF,LVT RVT SLVT) $(TOP_TILE_FAST))' \
	TOP_SET_RC=$(ASAP7_DIR)/setRC.tcl

TOP_STAMPS := $(TOP_BUILD)/stamps

# $(call top_stamp,stage,input files,settings)
# As in the tile's flow, a stage runs again when an input's content changes,
# not when a file is merely touched.
define top_stamp
$(TOP_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-base top-patch top-final top-signoff top-check top-image \
	top-image-routed top-congestion
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/$(TOP)_floorplan.def
top-place: $(TOP_BUILD)/$(TOP)_placed.def
top-cts: $(TOP_BUILD)/$(TOP)_cts.txt
top-route: $(TOP_RESULTS)/5_4_eco.odb
top-base: $(TOP_BASE)/$(TOP)_final.def
top-patch: $(TOP_PATCH_RESULTS)/5_route.odb
top-final: $(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/$(TOP).gds

# SYNTHESIS
# The tile is a black box timed by its slow view. The RVT buffers give the
# ports' driving cell.
$(TOP_NETLIST): private THREADS = $(TOP_THREADS)
$(TOP_NETLIST): private SYNTH_LIBS += $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(TOP_TILE_SLOW)
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(TOP_TILE_SLOW) tools/flow.mk,$(TOP_SYNTH_DONT_USE)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sum
	@$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_SYNTH_DONT_USE),mxu_tile)

# FLOORPLAN
# The netlist and constraints take the place of the flow's own synthesis.
TOP_FLOORPLAN_INPUTS := $(TOP_LAYOUT_NETLIST) $(TOP_SDC_FILES) $(TOP_CONFIG) $(TOP_TILE_LEF) $(TOP_TILE_SLOW) $(TOP_TILE_FAST) \
	flow/top/outline.tcl flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl

$(TOP_RESULTS)/2_floorplan.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE)))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_LAYOUT_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),do-1_synth do-floorplan,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/$(TOP)_floorplan.def: private THREADS = $(TOP_THREADS)
$(TOP_BUILD)/$(TOP)_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb flow/top/report_stage.tcl
	@$(call pnr_script,flow/top/report_stage.tcl,$(TOP_BUILD)/floorplan_report.log,\
		$(TOP_STAGE_VARS) TOP_DB=$< TOP_STAGE_SDC=$(TOP_SDC) TOP_DEF=$@ \
		TOP_REPORT=$(TOP_BUILD)/floorplan.txt TOP_PATHS=$(TOP_BUILD)/floorplan_paths.rpt)
	python3 flow/check_top_floorplan.py --def $@ $(foreach lef,$(TOP_LEFS),--lef $(lef)) --config $(TOP_CONFIG)

# PLACEMENT
$(TOP_RESULTS)/3_place.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/top/global_place_post.tcl flow/top/scan_stitch.tcl flow/top/scan_enable.tcl \
	flow/spares.tcl flow/top/spares.tcl,$(TOP_DONT_USE)))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sum
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),do-place,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/$(TOP)_placed.def: private THREADS = $(TOP_THREADS)
$(TOP_BUILD)/$(TOP)_placed.def: $(TOP_RESULTS)/3_place.odb flow/top/report_stage.tcl
	@$(call pnr_script,flow/top/report_stage.tcl,$(TOP_BUILD)/placed_report.log,\
		$(TOP_STAGE_VARS) TOP_DB=$< TOP_STAGE_SDC=$(TOP_SDC) TOP_DEF=$@ \
		TOP_REPORT=$(TOP_BUILD)/placed.txt TOP_PATHS=$(TOP_BUILD)/placed_paths.rpt)
	@cat $(TOP_BUILD)/placed.txt

# CLOCK TREE
# Trunk, H-tree and strip branches, the leaf trees, the branch balance,
# then timing repair against the built tree.
$(TOP_RESULTS)/4_cts.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,cts,$(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_SDC_FILES) $(TOP_TILE_SLOW) $(TOP_TILE_FAST) \
	flow/top/clock_trunk.tcl flow/top/cts_post.tcl flow/top/scan_order.tcl flow/top/port_reference.tcl,$(TOP_DONT_USE)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),do-cts,$(TOP_BUILD)/cts.log)

$(TOP_BUILD)/$(TOP)_cts.txt: private THREADS = $(TOP_THREADS)
$(TOP_BUILD)/$(TOP)_cts.txt: $(TOP_RESULTS)/4_cts.odb flow/top/report_stage.tcl flow/top/clock_report.tcl
	@$(call pnr_script,flow/top/report_stage.tcl,$(TOP_BUILD)/cts_report.log,\
		$(TOP_STAGE_VARS) TOP_DB=$< TOP_STAGE_SDC=$(TOP_SDC) TOP_PROPAGATED=1 \
		TOP_REPORT=$@ TOP_PATHS=$(TOP_BUILD)/cts_paths.rpt TOP_CLOCKS=$(TOP_BUILD)/cts_clocks.rpt)
	@cat $@

# ROUTING
# Global routing with repair, detailed routing with antenna repair, and
# filler cells.
$(TOP_RESULTS)/5_3_fillcell.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,route,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/top/global_route_pre.tcl tools/top_route_hold.tcl \
	flow/top/global_route_post.tcl flow/recover_power.tcl,$(TOP_DONT_USE)))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route.sum
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),do-route,$(TOP_BUILD)/route.log)

# Hold repair on the routed top with extracted wires. The result takes the
# place of the flow's routed database, which the finishing steps read.
TOP_FILL_CELLS := $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

TOP_HOLD_MARGIN := $(shell awk '/^export HOLD_SLACK_MARGIN/ {print $$4}' $(TOP_CONFIG))

$(TOP_RESULTS)/5_4_eco.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,eco,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_CONFIG) $(TOP_SDC_FILES) flow/top/eco.tcl flow/top/port_reference.tcl tools/eco_hold.tcl,$(TOP_DONT_USE)))

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco.sum
	@$(call pnr_script,flow/top/eco.tcl,$(TOP_BUILD)/eco.log,\
		$(TOP_STAGE_VARS) TOP_DB=$(TOP_RESULTS)/5_3_fillcell.odb TOP_STAGE_SDC=$(TOP_SDC) TOP_DONT_USE='$(TOP_DONT_USE)' \
		TOP_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
		TOP_ECO_ROUND=tools/eco_hold.tcl TOP_ECO_DB=$@)
	cp $@ $(TOP_RESULTS)/5_route.odb

# FINISH
# Final report and DEF, then the GDS with the tiles' GDS merged in.
$(TOP_RESULTS)/6_final.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,final,$(TOP_RESULTS)/5_4_eco.odb $(TOP_TILE_GDS) $(TOP_CONFIG) flow/top/layer_rc.tcl,$(TOP_DONT_USE)))

# The finishing steps read the flow's routed database, which a rerun of the
# routing stage overwrites even when its result, and so the hold repair, stay
# as they were: it is taken from the hold repair's database each time.
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.sum
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),do-finish do-gds,$(TOP_BUILD)/final.log)

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb ;

# METAL-ONLY CHANGE
# A later function change is built from spare cells on the routed layout
# and routed again in metal (flow/top/patch.tcl, with the change itself in
# the script named by TOP_PATCH). The layout's netlist is then the release's
# whose base layers it keeps, and the finishing steps run on the patched
# database as a flow variant of their own. With TOP_PATCH empty the routed
# layout is the final one.
TOP_PATCH ?=
TOP_CHANGED := $(TOP_BUILD)/changed_points
TOP_FINAL_RESULTS := $(if $(TOP_PATCH),$(TOP_PATCH_RESULTS),$(TOP_RESULTS))

# The base layout's DEF is where the change's frozen check starts.
$(TOP_BASE)/$(TOP)_final.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@

# The registers whose next state differs between the layout's netlist and
# the current RTL's, which the patch must reach and nothing else.
$(TOP_CHANGED)/changed.txt: private THREADS = $(TOP_THREADS)
$(TOP_CHANGED)/changed.txt: $(TOP_LAYOUT_NETLIST) $(TOP_NETLIST) tools/changed_points.py
	@$(call changed_points,$(TOP_LAYOUT_NETLIST),$(TOP_NETLIST),\
		$(call asap7_libs,SS,LVT SLVT RVT) $(abspath $(TOP_TILE_SLOW)),$(TOP_CHANGED))
	@echo "registers changed: $$(wc -l < $@)"; cat $@

$(TOP_PATCH_RESULTS)/5_route.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,patch,$(TOP_RESULTS)/6_1_fill.odb $(TOP_SDC_FILES) $(TOP_CHANGED)/changed.txt flow/top/patch.tcl $(TOP_PATCH) \
	tools/wiring_check.tcl,))

$(TOP_PATCH_RESULTS)/5_route.odb: $(TOP_STAMPS)/patch.sum
	test -n "$(TOP_PATCH)"
	mkdir -p $(@D)
	@$(call pnr_script,flow/top/patch.tcl,$(TOP_BUILD)/patch.log,\
		$(TOP_STAGE_VARS) PATCH_DB=$(TOP_RESULTS)/6_1_fill.odb PATCH_CHANGE=$(TOP_PATCH) PATCH_POINTS=$(TOP_CHANGED)/changed.txt \
		PATCH_LAYERS=M2-M7 PATCH_WIRING_CHECK=tools/wiring_check.tcl PATCH_DRC=$(TOP_BUILD)/patch_drc.rpt \
		PATCH_REPORT=$(TOP_BUILD)/patch.txt PATCH_OUT=$@)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_PATCH_RESULTS)/5_route.sdc
	@cat $(TOP_BUILD)/patch.txt

$(TOP_PATCH_RESULTS)/6_final.odb: private THREADS = $(TOP_THREADS)
$(eval $(call top_stamp,final_patch,$(TOP_PATCH_RESULTS)/5_route.odb $(TOP_TILE_GDS) $(TOP_CONFIG) flow/top/layer_rc.tcl,$(TOP_DONT_USE)))

$(TOP_PATCH_RESULTS)/6_final.odb: $(TOP_STAMPS)/final_patch.sum
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),FLOW_VARIANT=patch do-finish do-gds,$(TOP_BUILD)/final_patch.log)

# FINAL LAYOUT
$(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/$(TOP).gds: private THREADS = $(TOP_THREADS)
$(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/$(TOP).gds &: $(TOP_FINAL_RESULTS)/6_final.odb $(if $(TOP_PATCH),$(TOP_BASE)/$(TOP)_final.def) \
		flow/top/report_stage.tcl flow/top/clock_report.tcl
	cp $(TOP_FINAL_RESULTS)/6_final.def $(TOP_BUILD)/$(TOP)_final.def
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_BUILD)/$(TOP).gds
	$(if $(TOP_PATCH),python3 flow/top/patch_wires.py --start $(TOP_BASE)/$(TOP)_final.def \
		--final $(TOP_BUILD)/$(TOP)_final.def --out $(TOP_BUILD)/patch_wires.txt)
	@$(call pnr_script,flow/top/report_stage.tcl,$(TOP_BUILD)/final_report.log,\
		$(TOP_STAGE_VARS) TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_STAGE_SDC=$(TOP_SDC) TOP_PROPAGATED=1 \
		TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef TOP_REPORT=$(TOP_BUILD)/final.txt \
		TOP_PATHS=$(TOP_BUILD)/final_paths.rpt TOP_CLOCKS=$(TOP_BUILD)/final_clocks.rpt)
	@cat $(TOP_BUILD)/final.txt

# SIGN-OFF
# After a change that moves the figures, TOP_SIGNOFF_ARGS=--record renews the
# top's row of runs/signoff.csv.
TOP_SIGNOFF_ARGS ?=

top-signoff: $(TOP_BUILD)/$(TOP)_final.def $(TOP_BUILD)/$(TOP).gds
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS)

# CHECKS
top-check: $(TOP_BUILD)/$(TOP)_placed.def
	python3 flow/check_top_floorplan.py --def $< $(foreach lef,$(TOP_LEFS),--lef $(lef)) --config $(TOP_CONFIG)

# HOLD BUFFER CENSUS
# The routed top's hold buffers by the class of path they pad, with the
# clock difference each class pads, at FF on the flow's extracted wires
# unless TOP_CENSUS_SPEF names sign-off's.
.PHONY: top-hold-census
TOP_CENSUS := $(TOP_BUILD)/hold_census
TOP_CENSUS_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef

top-hold-census: private THREADS = $(TOP_THREADS)
top-hold-census: $(TOP_BUILD)/$(TOP)_final.def checks/hold_census.tcl
	@mkdir -p $(TOP_CENSUS)
	@$(call pnr_script,checks/hold_census.tcl,$(TOP_CENSUS)/census.log,\
		CENSUS_LIBS='$(strip $(call asap7_libs,FF,LVT RVT SLVT) $(TOP_TILE_FAST))' \
		CENSUS_TILE_VIEW=$(TOP_TILE_FAST) CENSUS_DB=$(TOP_FINAL_RESULTS)/6_final.odb CENSUS_SPEF=$(TOP_CENSUS_SPEF) CENSUS_SDC=$(TOP_SDC) \
		CENSUS_LIST=$(TOP_CENSUS)/buffers.txt CENSUS_REPORT=$(TOP_CENSUS)/census.txt)
	@cat $(TOP_CENSUS)/census.txt

# PICTURE
top-image: doc/images/$(TOP)_placed.png

doc/images/$(TOP)_placed.png: $(TOP_BUILD)/$(TOP)_placed.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=640 IMAGE_FILE=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1

top-image-routed: doc/images/$(TOP)_routed.png doc/images/$(TOP)_spares_northwest.png

# The northwest corner, 60 um a side: the sequencer's three spare groups and
# one of the west strip's, on the placed cells.
doc/images/$(TOP)_spares_northwest.png: $(TOP_BUILD)/$(TOP)_final.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=640 IMAGE_AREA='0 283 60 343' \
		IMAGE_FILE=$(abspath $@) openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/image_spares.log 2>&1

# The routed picture shows the signal layers above the tiles, M6 and M7.
doc/images/$(TOP)_routed.png: $(TOP_BUILD)/$(TOP)_final.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=640 IMAGE_LAYERS='M6 M7' \
		IMAGE_FILE=$(abspath $@) openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/image_routed.log 2>&1

# CONGESTION
# Global route of the placed top, and the nets that cross the east strip.
top-congestion: $(TOP_BUILD)/congestion/guides.txt
	python3 flow/top/strip_cuts.py --guides $< --def $(TOP_BUILD)/$(TOP)_placed.def \
		--tile-width $$(awk '/^ *SIZE/ {print $$2; exit}' $(TOP_TILE_LEF)) | tee $(TOP_BUILD)/congestion/east_strip.txt

$(TOP_BUILD)/congestion/guides.txt: private THREADS = $(TOP_THREADS)
$(TOP_BUILD)/congestion/guides.txt: $(TOP_RESULTS)/3_place.odb flow/top/congestion.tcl
	mkdir -p $(@D)
	@$(call pnr_script,flow/top/congestion.tcl,$(@D)/global_route.log,\
		$(TOP_STAGE_VARS) TOP_DB=$< TOP_STAGE_SDC=$(TOP_SDC) TOP_GUIDES=$@)
