ifndef orfs
include tools/flow.mk
endif

TOP := mxu_top
TOP_BUILD := build/$(TOP)
TOP_CONFIG := flow/top/config.mk
TOP_SDC := constraints/$(TOP).sdc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_THREADS ?= 6

TOP_TILE_VIEWS ?= build/mxu_tile/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/mxu_tile.lef
TOP_TILE_SLOW := $(TOP_TILE_VIEWS)/mxu_tile_ss.lib
TOP_TILE_FAST := $(TOP_TILE_VIEWS)/mxu_tile_ff.lib
export TOP_TILE_VIEWS

# Cells that neither synthesis nor repair may use: the platform's list, flops
# without a scan twin, SLVT flops and clock gates, and RVT, which is loaded
# only for the ports' driving cell.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRH* DHL* DLL* \
	DFFHQN*_ASAP7_75t_SL *_ASAP7_75t_R
TOP_SYNTH_DONT_USE := $(filter-out ICG*,$(TOP_DONT_USE)) ICG*_ASAP7_75t_SL

TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_LEFS := $(SYNTH_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_TILE_LEF)
TOP_STAGE_VARS = TOP_SLOW_LIBS='$(strip $(call asap7_libs,SS,LVT RVT SLVT) $(TOP_TILE_SLOW))' \
	TOP_FAST_LIBS='$(strip $(call asap7_libs,FF,LVT RVT SLVT) $(TOP_TILE_FAST))' \
	TOP_SET_RC=$(ASAP7_DIR)/setRC.tcl

.PHONY: top-synth top-floorplan top-place top-check top-image top-congestion
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/$(TOP)_floorplan.def
top-place: $(TOP_BUILD)/$(TOP)_placed.def

# SYNTHESIS
# The tile is a black box timed by its slow view. The RVT buffers give the
# ports' driving cell.
$(TOP_NETLIST): private THREADS = $(TOP_THREADS)
$(TOP_NETLIST): private SYNTH_LIBS += $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(TOP_TILE_SLOW)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_TILE_SLOW)
	@$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_SYNTH_DONT_USE),mxu_tile)

# FLOORPLAN
# The netlist and constraints take the place of the flow's own synthesis.
TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_TILE_LEF) $(TOP_TILE_SLOW) $(TOP_TILE_FAST) \
	flow/top/outline.tcl flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl

$(TOP_RESULTS)/2_floorplan.odb: private THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOORPLAN_INPUTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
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
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/top/scan_stitch.tcl
	@$(call orfs,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_DONT_USE),do-place,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/$(TOP)_placed.def: private THREADS = $(TOP_THREADS)
$(TOP_BUILD)/$(TOP)_placed.def: $(TOP_RESULTS)/3_place.odb flow/top/report_stage.tcl
	@$(call pnr_script,flow/top/report_stage.tcl,$(TOP_BUILD)/placed_report.log,\
		$(TOP_STAGE_VARS) TOP_DB=$< TOP_STAGE_SDC=$(TOP_SDC) TOP_DEF=$@ \
		TOP_REPORT=$(TOP_BUILD)/placed.txt TOP_PATHS=$(TOP_BUILD)/placed_paths.rpt)
	@cat $(TOP_BUILD)/placed.txt

# CHECKS
top-check: $(TOP_BUILD)/$(TOP)_placed.def
	python3 flow/check_top_floorplan.py --def $< $(foreach lef,$(TOP_LEFS),--lef $(lef)) --config $(TOP_CONFIG)

# PICTURE
top-image: doc/images/$(TOP)_placed.png

doc/images/$(TOP)_placed.png: $(TOP_BUILD)/$(TOP)_placed.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=640 IMAGE_FILE=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1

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
