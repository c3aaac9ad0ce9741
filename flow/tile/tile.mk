include tools/flow.mk

TILE := mxu_tile
TILE_BUILD := build/$(TILE)
TILE_CONFIG := flow/tile/config.mk
TILE_SDC := constraints/$(TILE).sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/grade.tcl
TILE_RESULTS := $(TILE_BUILD)/results/asap7/$(TILE)/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_NETLIST := $(TILE_BUILD)/synth/$(TILE).v
TILE_TIMES := $(TILE_BUILD)/times.txt

# Cells that neither synthesis nor repair may use: the delay cells HB1xp67 to
# HB4xp67, flops without a scan twin (DFFHQx4, the falling-edge and reset
# flops, latches), and SLVT flops and clock gates. The platform's list also
# bars every drive under 1 (*xp*, *x1p*) to ease congestion; the tile takes
# them, since its logic has the slack and they are a third to a half smaller
# than their drive-1 twins (run 026: synthesis maps 8.5% less area, and the
# routed tile ends its routing with no violation). The delay cells stay
# barred: the top's run 010 saw the kit's deck flag shapes in and beside them.
# Synthesis runs at high effort, which keeps the better of two builds.
TILE_DONT_USE := HB*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRH* DHL* DLL* \
	DFFHQN*_ASAP7_75t_SL
TILE_SYNTH_DONT_USE := $(filter-out ICG*,$(TILE_DONT_USE)) ICG*_ASAP7_75t_SL

TILE_DESIGN := designs/$(TILE).json
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-check tile-early tile-image tile-equiv
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_BUILD)/$(TILE)_placed.def
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_4_eco.odb
tile-final: $(TILE_BUILD)/$(TILE)_final.def $(TILE_BUILD)/$(TILE).gds

FORCE:

# $(call tile_stamp,stage,input files,settings)
# A stage depends on a checksum of its inputs, which is rewritten only when
# it changes, so a stage runs again when an input's content changes and not
# when a file is merely touched.
define tile_stamp
$(TILE_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# $(call tile_timed,stage,commands)
tile_timed = start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_TIMES); exit $$status

# SYNTHESIS
# Synthesis maps the tile for 833 ps, and threshold swaps in repair close
# the 1.3 GHz grade. Mapped for 769 ps or 800 ps, the routed tile came out
# 40 to 90 um2 larger, out of its utilization window, and no faster (run
# 036). An empty TILE_SYNTH_PERIOD maps for the speed grade.
TILE_SYNTH_EFFORT := high
TILE_SYNTH_PERIOD ?= 833
ifndef TILE_SYNTH_LEAK_PRICE
TILE_SYNTH_LEAK_PRICE := $(SYNTH_LEAK_PRICE)
endif
$(eval $(call tile_stamp,synth,$(TILE_RTL) $(TILE_SDC_FILES) $(SYNTH_SCRIPT) tools/flow.mk,$(TILE_SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT) $(TILE_SYNTH_PERIOD) $(TILE_SYNTH_LEAK_PRICE)))

$(TILE_NETLIST): private SYNTH_EFFORT = $(TILE_SYNTH_EFFORT)
$(TILE_NETLIST): private SYNTH_LEAK_PRICE = $(TILE_SYNTH_LEAK_PRICE)
ifneq ($(TILE_SYNTH_PERIOD),)
$(TILE_NETLIST): export MXU_CORE_PERIOD = $(TILE_SYNTH_PERIOD)
endif
$(TILE_NETLIST): $(TILE_STAMPS)/synth.sum
	@$(call tile_timed,synth,$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_BUILD)/synth,$(TILE_SYNTH_DONT_USE),))

# FLOORPLAN
# The netlist and constraints take the place of the flow's own synthesis.
TILE_FLOORPLAN_INPUTS := $(TILE_NETLIST) $(TILE_SDC_FILES) $(TILE_CONFIG) \
	flow/tile/pins.tcl flow/tile/scan_swap.tcl flow/tile/pdn.tcl

$(eval $(call tile_stamp,floorplan,$(TILE_FLOORPLAN_INPUTS),$(TILE_DONT_USE)))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sum
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	@$(call tile_timed,floorplan,$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),$(TILE_DONT_USE),do-1_synth do-floorplan,$(TILE_BUILD)/floorplan.log))

# PLACEMENT
TILE_PLACE_INPUTS := $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) \
	flow/tile/global_place_post.tcl flow/tile/scan_stitch.tcl flow/tile/port_buffers.tcl \
	flow/spares.tcl flow/tile/spares.tcl

$(eval $(call tile_stamp,place,$(TILE_PLACE_INPUTS),$(TILE_DONT_USE)))

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.sum
	@$(call tile_timed,place,$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),$(TILE_DONT_USE),do-place,$(TILE_BUILD)/place.log))

TILE_LIB_VARS := TILE_SLOW_LIBS='$(strip $(call asap7_libs,SS,LVT SLVT RVT))' \
	TILE_FAST_LIBS='$(strip $(call asap7_libs,FF,LVT SLVT RVT))' TILE_SET_RC=$(ASAP7_DIR)/setRC.tcl

$(TILE_BUILD)/$(TILE)_placed.def: $(TILE_RESULTS)/3_place.odb flow/tile/report_stage.tcl
	@$(call tile_timed,placed report,$(call pnr_script,flow/tile/report_stage.tcl,$(TILE_BUILD)/placed_report.log,\
		$(TILE_LIB_VARS) TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_SDC=$(TILE_RESULTS)/3_place.sdc TILE_DEF=$@ \
		TILE_REPORT=$(TILE_BUILD)/placed.txt TILE_PATHS=$(TILE_BUILD)/placed_paths.rpt))
	@cat $(TILE_BUILD)/placed.txt

# CLOCK TREE
TILE_CTS_INPUTS := $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_SDC_FILES) flow/tile/cts_pre.tcl flow/tile/cts_post.tcl \
	flow/tile/scan_order.tcl

$(eval $(call tile_stamp,cts,$(TILE_CTS_INPUTS),$(TILE_DONT_USE)))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sum
	@$(call tile_timed,cts,$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),$(TILE_DONT_USE),do-cts,$(TILE_BUILD)/cts.log))

# ROUTING
$(eval $(call tile_stamp,route,$(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG) flow/tile/global_route_post.tcl flow/recover_power.tcl,$(TILE_DONT_USE)))

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.sum
	@$(call tile_timed,route,$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),$(TILE_DONT_USE),do-route,$(TILE_BUILD)/route.log))

# HOLD REPAIR ON THE ROUTED TILE
# With extracted wires, only the ends under the margin. The result takes the
# place of the flow's routed database, which the finishing steps read.
TILE_FILL_CELLS := $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
TILE_HOLD_MARGIN := $(shell awk '/^export HOLD_SLACK_MARGIN/ {print $$4}' $(TILE_CONFIG))

$(eval $(call tile_stamp,eco,$(TILE_RESULTS)/5_3_fillcell.odb $(TILE_CONFIG) $(TILE_SDC_FILES) flow/tile/eco.tcl tools/eco_hold.tcl,$(TILE_DONT_USE)))

$(TILE_RESULTS)/5_4_eco.odb: $(TILE_STAMPS)/eco.sum
	@$(call tile_timed,eco,$(call pnr_script,flow/tile/eco.tcl,$(TILE_BUILD)/eco.log,\
		$(TILE_LIB_VARS) TILE_DB=$(TILE_RESULTS)/5_3_fillcell.odb TILE_STAGE_SDC=$(TILE_SDC) TILE_DONT_USE='$(TILE_DONT_USE)' \
		TILE_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules ECO_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules HOLD_SLACK_MARGIN=$(TILE_HOLD_MARGIN) TILE_FILL_CELLS='$(TILE_FILL_CELLS)' \
		TILE_ECO_ROUND=tools/eco_hold.tcl TILE_ECO_DB=$@))
	cp $@ $(TILE_RESULTS)/5_route.odb
	cp $(TILE_RESULTS)/5_3_fillcell.sdc $(TILE_RESULTS)/5_route.sdc 2>/dev/null || true

$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_RESULTS)/5_route.odb ;

# FINISH
$(eval $(call tile_stamp,final,$(TILE_RESULTS)/5_4_eco.odb $(TILE_CONFIG),$(TILE_DONT_USE)))

# The finishing steps read the flow's routed database, which a rerun of the
# routing stage overwrites even when its result, and so the hold repair, stay
# as they were: it is taken from the hold repair's database each time.
$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/final.sum
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/5_route.odb
	@$(call tile_timed,final,$(call orfs,$(TILE_CONFIG),$(TILE_BUILD),$(TILE_DONT_USE),do-finish do-gds,$(TILE_BUILD)/final.log))

$(TILE_BUILD)/$(TILE)_final.def $(TILE_BUILD)/$(TILE).gds: $(TILE_RESULTS)/6_final.odb flow/tile/report_stage.tcl
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/$(TILE)_final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/$(TILE).gds
	@$(call pnr_script,flow/tile/report_stage.tcl,$(TILE_BUILD)/final_report.log,\
		$(TILE_LIB_VARS) TILE_DB=$(TILE_RESULTS)/6_final.odb TILE_SDC=$(TILE_RESULTS)/6_final.sdc \
		TILE_SPEF=$(TILE_RESULTS)/6_final.spef TILE_REPORT=$(TILE_BUILD)/final.txt TILE_PATHS=$(TILE_BUILD)/final_paths.rpt)
	@cat $(TILE_BUILD)/final.txt

# CHECKS
TILE_LEFS := $(SYNTH_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The placed tile against its constraints: every name in them matches, every
# endpoint is constrained, every supply pin is on a supply net and the
# placement is legal.
.PHONY: tile-stage-check
tile-stage-check: $(TILE_RESULTS)/3_place.odb flow/check_stage.tcl
	$(call pnr_script,flow/check_stage.tcl,$(TILE_BUILD)/stage_check.log,\
		STAGE_LIBS='$(strip $(call asap7_libs,SS,LVT SLVT RVT))' STAGE_DB=$< STAGE_SDC=$(TILE_SDC))
	@tail -1 $(TILE_BUILD)/stage_check.log

# The routed tile with its spares must fill 57% to 58% of its core. Up to
# release 1.5 the placed tile filled 0.5 to 0.7 points more, since the
# power recovery after global routing takes cells a size down. At 769 ps
# the repair after the tree and at global routing adds more than that
# takes back, and the placed tile fills 1.5 points less (56.37% placed,
# 57.87% routed, run 036), so placement is held to 55.5% to 57.5%.
TILE_UTILIZATION_FINAL := 57.0 58.0
TILE_UTILIZATION_PLACED := 55.5 57.5

.PHONY: tile-check-final
tile-check: $(TILE_BUILD)/$(TILE)_placed.def
	CHECK_DEF=$< CHECK_LEFS='$(TILE_LEFS)' CHECK_UTILIZATION='$(TILE_UTILIZATION_PLACED)' \
		openroad -no_init -no_splash -exit flow/check_floorplan.tcl

tile-check-final: $(TILE_BUILD)/$(TILE)_final.def
	CHECK_DEF=$< CHECK_LEFS='$(TILE_LEFS)' CHECK_UTILIZATION='$(TILE_UTILIZATION_FINAL)' \
		openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# Constraints and taps of the placed tile against the sign-off limits
tile-early: $(TILE_BUILD)/$(TILE)_placed.def
	signoff run signoff/$(TILE).toml --early $< --out $(TILE_BUILD)/signoff_early -j $(THREADS)

tile-image: doc/images/$(TILE)_placed.png doc/images/$(TILE)_routed.png

doc/images/$(TILE)_routed.png: $(TILE_BUILD)/$(TILE)_final.def flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TILE_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=640 IMAGE_FILE=$@ \
		openroad -no_init -no_splash -exit flow/tile/image.tcl > $(TILE_BUILD)/image_routed.log 2>&1

doc/images/$(TILE)_placed.png: $(TILE_BUILD)/$(TILE)_placed.def flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TILE_LEFS)' IMAGE_DEF=$< IMAGE_WIDTH=640 IMAGE_FILE=$@ \
		openroad -no_init -no_splash -exit flow/tile/image.tcl > $(TILE_BUILD)/image.log 2>&1

# ABSTRACT VIEWS
# make tile-abstract writes them from the placed tile, for the top's first
# placement. Its clock is still ideal, so they carry no latency of the
# tile's own tree.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_VARS := VIEW_DB=$(TILE_RESULTS)/3_place.odb VIEW_SDC=$(TILE_SDC) SDC_NO_DRIVING_CELL=1 \
	VIEW_SET_RC=$(ASAP7_DIR)/setRC.tcl

.PHONY: tile-abstract
tile-abstract: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib $(TILE_VIEWS)/$(TILE)_tt.lib $(TILE_VIEWS)/$(TILE)_ff.lib

$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_ss.lib: $(TILE_RESULTS)/3_place.odb $(TILE_SDC_FILES) flow/tile/abstract.tcl
	mkdir -p $(TILE_VIEWS)
	$(call pnr_script,flow/tile/abstract.tcl,$(TILE_VIEWS)/ss.log,$(TILE_VIEW_VARS) \
		VIEW_LIBS='$(strip $(call asap7_libs,SS,LVT SLVT RVT))' VIEW_LIBRARY=$(TILE)_ss \
		VIEW_LIB=$(TILE_VIEWS)/$(TILE)_ss.lib VIEW_LEF=$(TILE_VIEWS)/$(TILE).lef)

$(TILE_VIEWS)/$(TILE)_tt.lib: $(TILE_RESULTS)/3_place.odb $(TILE_SDC_FILES) flow/tile/abstract.tcl
	mkdir -p $(TILE_VIEWS)
	$(call pnr_script,flow/tile/abstract.tcl,$(TILE_VIEWS)/tt.log,$(TILE_VIEW_VARS) \
		VIEW_LIBS='$(strip $(call asap7_libs,TT,LVT SLVT RVT))' VIEW_LIBRARY=$(TILE)_tt \
		VIEW_LIB=$(TILE_VIEWS)/$(TILE)_tt.lib)

$(TILE_VIEWS)/$(TILE)_ff.lib: $(TILE_RESULTS)/3_place.odb $(TILE_SDC_FILES) flow/tile/abstract.tcl
	mkdir -p $(TILE_VIEWS)
	$(call pnr_script,flow/tile/abstract.tcl,$(TILE_VIEWS)/ff.log,$(TILE_VIEW_VARS) \
		VIEW_LIBS='$(strip $(call asap7_libs,FF,LVT SLVT RVT))' VIEW_LIBRARY=$(TILE)_ff \
		VIEW_LIB=$(TILE_VIEWS)/$(TILE)_ff.lib)

# SIGN-OFF
# The whole run on the routed tile. The verdict file is written only when
# the run ends in PASS or OPEN, so a failed run is tried again. After a
# change that moves the figures, TILE_SIGNOFF_ARGS=--record renews the
# tile's row of runs/signoff.csv.
TILE_SIGNOFF := build/signoff/$(TILE)
TILE_VERDICT := $(TILE_BUILD)/signoff_verdict.txt
TILE_SIGNOFF_ARGS ?=

.PHONY: tile-signoff
tile-signoff: $(TILE_VERDICT)

# The run depends on the content of what it reads, as the stages do: the
# layout, the netlist, the constraints, the design's sources, the bench and
# its cases, and the configuration.
TILE_SIGNOFF_INPUTS := $(TILE_BUILD)/$(TILE)_final.def $(TILE_BUILD)/$(TILE).gds $(TILE_NETLIST) $(TILE_SDC_FILES) \
	$(TILE_DESIGN) $(sort $(wildcard rtl/*.v tb/*.sv tb/pending tb/runs.txt tb/models/* tests/cases/*)) signoff/$(TILE).toml signoff/$(TILE).limits.toml

$(eval $(call tile_stamp,signoff,$(TILE_SIGNOFF_INPUTS),$(TILE_SIGNOFF_ARGS)))

$(TILE_VERDICT): $(TILE_STAMPS)/signoff.sum
	signoff run signoff/$(TILE).toml --out $(TILE_SIGNOFF) -j $(THREADS) $(TILE_SIGNOFF_ARGS) > $(TILE_BUILD)/signoff.log 2>&1 \
		|| { tail -30 $(TILE_BUILD)/signoff.log; false; }
	tail -1 $(TILE_BUILD)/signoff.log > $@
	@cat $@

# HAND-OFF
# Views of the signed-off tile for the top. Each Liberty file is written in
# a session that loads only its own corner, from the SDC without driving
# cells, with the parasitics that sign-off extracted for that corner. The
# netlist and parasitics are sign-off's too, so that the top's flat timing
# reads the same wires as the tile's run.
TILE_HANDOFF := $(TILE_BUILD)/views_final
TILE_CORNERS := ss tt ff
tile_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

.PHONY: tile-handoff
tile-handoff: $(TILE_HANDOFF)/$(TILE).lef $(foreach corner,$(TILE_CORNERS),$(TILE_HANDOFF)/$(TILE)_$(corner).lib \
	$(TILE_HANDOFF)/$(TILE)_$(corner).spef) $(TILE_HANDOFF)/$(TILE).v $(TILE_HANDOFF)/$(TILE).sdc $(TILE_BUILD)/$(TILE).gds
	@ls -l $^

$(TILE_HANDOFF)/$(TILE)_%.lib: $(TILE_VERDICT) $(TILE_SDC_FILES) flow/tile/abstract.tcl
	mkdir -p $(@D)
	$(call pnr_script,flow/tile/abstract.tcl,$(TILE_HANDOFF)/$*.log, \
		VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_SIGNOFF)/parasitics/$(call tile_corner,$*).spef \
		VIEW_SDC=$(TILE_SDC) SDC_NO_DRIVING_CELL=1 VIEW_SET_RC=$(ASAP7_DIR)/setRC.tcl \
		VIEW_LIBS='$(strip $(call asap7_libs,$(call tile_corner,$*),LVT SLVT RVT))' VIEW_LIBRARY=$(TILE)_$* VIEW_LIB=$@ \
		$(if $(filter ss,$*),VIEW_LEF=$(TILE_HANDOFF)/$(TILE).lef VIEW_SDC_OUT=$(TILE_HANDOFF)/$(TILE).sdc))

# The LEF and the resolved SDC come from the slow corner's session.
$(TILE_HANDOFF)/$(TILE).lef $(TILE_HANDOFF)/$(TILE).sdc: $(TILE_HANDOFF)/$(TILE)_ss.lib ;

$(TILE_HANDOFF)/$(TILE)_%.spef: $(TILE_VERDICT)
	mkdir -p $(@D)
	cp $(TILE_SIGNOFF)/parasitics/$(call tile_corner,$*).spef $@

$(TILE_HANDOFF)/$(TILE).v: $(TILE_VERDICT)
	mkdir -p $(@D)
	cp $(TILE_SIGNOFF)/layout/final.v $@

# EQUIVALENCE
# The synthesized and the routed netlist against the RTL, the routed one in
# functional mode, with scan_en low and the scan outputs left out
.PHONY: tile-equiv-final tile-equiv-placed
tile-equiv: $(TILE_BUILD)/equiv_synth/report.json
tile-equiv-placed: $(TILE_BUILD)/equiv_placed/report.json
tile-equiv-final: $(TILE_BUILD)/equiv_final/report.json

# The placed netlist, with scan flops, chains and port buffers, is the last
# netlist of the flow that CI runs.
$(TILE_BUILD)/$(TILE)_placed.v: $(TILE_RESULTS)/3_place.odb flow/tile/write_netlist.tcl
	$(call pnr_script,flow/tile/write_netlist.tcl,$(TILE_BUILD)/placed_netlist.log,NETLIST_DB=$< NETLIST_FILE=$@)

# Layout brings RVT cells, which synthesis does not use
$(TILE_BUILD)/equiv_placed/report.json $(TILE_BUILD)/equiv_final/report.json: private SYNTH_LIBS += $(call asap7_libs,SS,RVT)

$(TILE_BUILD)/equiv_placed/report.json: $(TILE_BUILD)/$(TILE)_placed.v
	@$(call tile_timed,equivalence placed,$(call equivalence,$(TILE),$(TILE_RTL),$<,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv_placed,echo "constants: {scan_en: 0}";,scan_out))

$(TILE_BUILD)/equiv_synth/report.json: $(TILE_NETLIST)
	@$(call tile_timed,equivalence,$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_NETLIST),$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv_synth,,))

$(TILE_BUILD)/equiv_final/report.json: $(TILE_RESULTS)/6_final.odb
	@$(call tile_timed,equivalence final,$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_RESULTS)/6_final.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv_final,echo "constants: {scan_en: 0}";,scan_out))

# AREA BREAKDOWN
# The routed tile's cell area by function and by origin: each saved stage's
# instances, then the table (build/checks/area_mxu_tile.txt).
TILE_AREA_STAGES := 1_synth 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_4_eco 6_final

.PHONY: tile-area
tile-area: $(TILE_BUILD)/$(TILE)_final.def flow/stage_instances.tcl checks/area_breakdown.py
	@mkdir -p $(TILE_BUILD)/area build/checks
	@for stage in $(TILE_AREA_STAGES); do \
	  $(call pnr_script,flow/stage_instances.tcl,$(TILE_BUILD)/area/$$stage.log,\
		STAGE_DB=$(TILE_RESULTS)/$$stage.odb STAGE_LIST=$(TILE_BUILD)/area/$$stage.txt) || exit 1; \
	done
	$(PYTHON) checks/area_breakdown.py --netlist $(TILE_RESULTS)/6_final.v --stages $(TILE_BUILD)/area \
		--lefs $(ASAP7_DIR)/lef --def $(TILE_BUILD)/$(TILE)_final.def --out build/checks/area_mxu_tile.txt
