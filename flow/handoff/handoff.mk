ifndef pnr_script
include tools/flow.mk
endif

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_RUN ?=

# The manifest marks each view as changed or not against the content
# checksums of this release's hand-off. handoff-check writes those of the
# new hand-off to $(HANDOFF_WORK)/content.txt, for the next release.
HANDOFF_PREVIOUS ?= runs/034-handoff-content.txt
HANDOFF_PREVIOUS_NAME ?= release 1.5

# The plain sessions read the kit's stock clock gate models, which the
# sign-off run reads with one timing condition removed, and may take
# another reference register next to the same mean, so a figure can move
# by a few tenths of a ps against the run's own.
HANDOFF_TOLERANCE_PS ?= 2.0

# Clock limits of the specification, flat at SS
HANDOFF_INSERTION_LIMIT_PS ?= 600
HANDOFF_SKEW_LIMIT_PS ?= 100

# SOURCES
# The tile's views as tile-handoff wrote them from its sign-off run, and the
# top's layout with its own sign-off run's netlist and parasitics.
HANDOFF_TILE_VIEWS ?= build/mxu_tile/views_final
HANDOFF_TILE_GDS ?= build/mxu_tile/mxu_tile.gds
HANDOFF_TILE_SIGNOFF ?= build/signoff/mxu_tile
HANDOFF_TOP_GDS ?= build/mxu_top/mxu_top.gds
HANDOFF_TOP_DB ?= build/mxu_top/results/asap7/mxu_top/$(if $(TOP_PATCH),patch,base)/6_final.odb
HANDOFF_TOP_SIGNOFF ?= build/signoff/mxu_top
HANDOFF_TILE_DEF ?= build/mxu_tile/mxu_tile_final.def
HANDOFF_TOP_DEF ?= build/mxu_top/mxu_top_final.def
HANDOFF_TILE_SDC ?= constraints/mxu_tile.sdc
HANDOFF_TOP_SDC ?= constraints/mxu_top.sdc
HANDOFF_FLAT_SDC ?= constraints/mxu_flat.sdc
handoff_sdc_source = $(if $(filter top,$(1)),$(HANDOFF_TOP_SDC),$(HANDOFF_TILE_SDC))

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

HANDOFF_TILE_COPIES := mxu_tile.lef mxu_tile.v $(foreach corner,$(HANDOFF_CORNERS),mxu_tile_$(corner).lib mxu_tile_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_TILE_COPIES) mxu_tile.gds mxu_top.gds mxu_top.lef mxu_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),mxu_top_$(corner).spef)
HANDOFF_FLAT_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),mxu_top_flat_$(mode)_$(corner).sdc))
HANDOFF_SDCS := $(foreach level,tile top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	mxu_$(level)_$(mode)_$(corner).sdc))) $(HANDOFF_FLAT_SDCS)
HANDOFF_SCAN := mxu_tile_scan_chains.txt mxu_top_scan_chains.txt
HANDOFF_SPARES := mxu_tile_spares.txt mxu_top_spares.txt

.PHONY: handoff-views handoff-sdc handoff-scan handoff-spares handoff-timing handoff-check
handoff-views handoff-sdc handoff-scan handoff-spares handoff-timing handoff-check: THREADS = $(HANDOFF_THREADS)

handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

# VIEWS
$(addprefix $(HANDOFF)/,$(HANDOFF_TILE_COPIES)): $(HANDOFF)/%: $(HANDOFF_TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mxu_tile.gds: $(HANDOFF_TILE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mxu_top.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mxu_top.v: $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

define handoff_top_spef
$(HANDOFF)/mxu_top_$(1).spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_spef,$(corner))))

$(HANDOFF)/mxu_top.lef: $(HANDOFF_TOP_DB) flow/write_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call pnr_script,flow/write_abstract.tcl,$(HANDOFF_WORK)/mxu_top_lef.log,\
		ABSTRACT_DB=$< ABSTRACT_LEF=$@)

# CONSTRAINTS
# One file for each level, mode and corner. The reference register of the
# port budgets and the tile's feedthrough bounds follow the clock arrival,
# which differs between corners.
handoff_libs = $(strip $(call asap7_libs,$(call handoff_corner,$(2)),LVT RVT SLVT) \
	$(if $(filter top,$(1)),$(HANDOFF)/mxu_tile_$(2).lib))

define handoff_sdc
$(HANDOFF)/mxu_$(1)_$(2)_$(3).sdc: $(HANDOFF)/mxu_$(1).v $(HANDOFF)/mxu_$(1)_$(3).spef \
		$(if $(filter top,$(1)),$(HANDOFF)/mxu_tile_$(3).lib) $(call handoff_sdc_source,$(1)) \
		flow/handoff/write_sdc.tcl flow/handoff/clean_sdc.py
	@mkdir -p $(HANDOFF_WORK)
	$$(call pnr_script,flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log,\
		HANDOFF_LIBS='$(call handoff_libs,$(1),$(3))' HANDOFF_NETLIST=$(HANDOFF)/mxu_$(1).v HANDOFF_DESIGN=mxu_$(1) \
		HANDOFF_SPEF=$(HANDOFF)/mxu_$(1)_$(3).spef HANDOFF_SDC=$(call handoff_sdc_source,$(1)) SIGNOFF_MODE=$(2) \
		HANDOFF_RAW_SDC=$(HANDOFF_WORK)/mxu_$(1)_$(2)_$(3).raw.sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/mxu_$(1)_$(2)_$(3).arrivals)
	python3 flow/handoff/clean_sdc.py --raw $(HANDOFF_WORK)/mxu_$(1)_$(2)_$(3).raw.sdc \
		--arrivals $(HANDOFF_WORK)/mxu_$(1)_$(2)_$(3).arrivals --source $(call handoff_sdc_source,$(1)) \
		--mode $(2) --corner $(call handoff_corner,$(3)) --netlist mxu_$(1).v --out $$@
endef
$(foreach level,tile top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# FLAT CONSTRAINTS
# The top's files again with what a flat session adds, written once on the
# netlists of both levels. The flat clock checks read the same source.
$(HANDOFF_WORK)/mxu_top_flat.raw.sdc: $(HANDOFF)/mxu_tile.v $(HANDOFF)/mxu_top.v $(HANDOFF_FLAT_SDC) \
		flow/handoff/write_flat_sdc.tcl
	@mkdir -p $(@D)
	$(call pnr_script,flow/handoff/write_flat_sdc.tcl,$(HANDOFF_WORK)/sdc_top_flat.log,\
		HANDOFF_LIBS='$(strip $(call asap7_libs,SS,LVT RVT SLVT))' HANDOFF_TILE_NETLIST=$(HANDOFF)/mxu_tile.v \
		HANDOFF_TOP_NETLIST=$(HANDOFF)/mxu_top.v HANDOFF_FLAT_SDC=$(HANDOFF_FLAT_SDC) HANDOFF_RAW_SDC=$@)

$(addprefix $(HANDOFF)/,$(HANDOFF_FLAT_SDCS)): $(HANDOFF)/mxu_top_flat_%.sdc: $(HANDOFF)/mxu_top_%.sdc \
		$(HANDOFF_WORK)/mxu_top_flat.raw.sdc flow/handoff/flat_sdc.py
	python3 flow/handoff/flat_sdc.py --base $< --raw $(HANDOFF_WORK)/mxu_top_flat.raw.sdc \
		--source $(HANDOFF_FLAT_SDC) --out $@

# The checker must refuse the project's own SDC, which needs the project to
# be read, or it would pass anything.
handoff-sdc: $(addprefix $(HANDOFF)/,$(HANDOFF_SDCS)) flow/handoff/check_sdc.py
	python3 flow/handoff/check_sdc.py $(addprefix $(HANDOFF)/,$(HANDOFF_SDCS))
	! python3 flow/handoff/check_sdc.py $(HANDOFF_TOP_SDC) > /dev/null

# SCAN
# Chains of the routed netlists, followed with the shift check's own reader.
HANDOFF_ICG := tb/models/icg_cell.v

$(HANDOFF_WORK)/cells.v: $(HANDOFF)/mxu_tile.v $(HANDOFF)/mxu_top.v checks/scan_chains.py $(HANDOFF_ICG)
	@mkdir -p $(@D)
	python3 checks/scan_chains.py models --netlist $(HANDOFF)/mxu_tile.v $(HANDOFF)/mxu_top.v \
		--stdcell $(ASAP7_DIR)/verilog/stdcell --icg $(HANDOFF_ICG) --out $@

$(addprefix $(HANDOFF)/,$(HANDOFF_SCAN)) &: $(HANDOFF_WORK)/cells.v flow/handoff/scan_list.py checks/scan_chains.py
	python3 flow/handoff/scan_list.py --tile $(HANDOFF)/mxu_tile.v --top $(HANDOFF)/mxu_top.v \
		--models $< $(HANDOFF_ICG) --tile-list $(HANDOFF)/mxu_tile_scan_chains.txt \
		--top-list $(HANDOFF)/mxu_top_scan_chains.txt > $(HANDOFF_WORK)/scan_list.log \
		|| { tail -5 $(HANDOFF_WORK)/scan_list.log; rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_SCAN)); false; }

handoff-scan: $(addprefix $(HANDOFF)/,$(HANDOFF_SCAN))

# SPARE CELLS
# Each level's spare cells with their groups and places, from the routed
# DEF that its sign-off run read; the manifest checks that it is that DEF.
$(HANDOFF)/mxu_tile_spares.txt: $(HANDOFF_TILE_DEF) flow/handoff/spare_list.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_list.py --def $< --level mxu_tile --out $@ || { rm -f $@; false; }

$(HANDOFF)/mxu_top_spares.txt: $(HANDOFF_TOP_DEF) flow/handoff/spare_list.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_list.py --def $< --level mxu_top --out $@ || { rm -f $@; false; }

handoff-spares: $(addprefix $(HANDOFF)/,$(HANDOFF_SPARES))

# PLAIN TIMING
# The top as a chip team times it from the hand-off alone: worst setup at
# SS and hold at FF, in each mode, once with the tile's timing model, as
# sign-off does, and once flat with the tile's netlist and parasitics and
# the flat constraints.
HANDOFF_SESSIONS := $(foreach view,model flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,\
	$(HANDOFF_WORK)/timing_$(view)_$(mode)_$(corner).txt)))

handoff_session_sdc = $(HANDOFF)/mxu_top_$(if $(filter flat,$(1)),flat_)$(2)_$(3).sdc

define handoff_timing
$(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).txt: $(HANDOFF)/mxu_top.v $(HANDOFF)/mxu_top_$(3).spef $(call handoff_session_sdc,$(1),$(2),$(3)) \
		$(HANDOFF)/mxu_tile_$(3).lib $(HANDOFF)/mxu_tile.v $(HANDOFF)/mxu_tile_$(3).spef flow/handoff/timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	$$(call pnr_script,flow/handoff/timing.tcl,$(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).log,\
		HANDOFF_LIBS='$(strip $(call asap7_libs,$(call handoff_corner,$(3)),LVT RVT SLVT))' \
		HANDOFF_TOP_NETLIST=$(HANDOFF)/mxu_top.v HANDOFF_TOP_SPEF=$(HANDOFF)/mxu_top_$(3).spef \
		HANDOFF_SDC=$(call handoff_session_sdc,$(1),$(2),$(3)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(call handoff_corner,$(3)) \
		$(if $(filter flat,$(1)),HANDOFF_TILE_NETLIST=$(HANDOFF)/mxu_tile.v HANDOFF_TILE_SPEF=$(HANDOFF)/mxu_tile_$(3).spef,\
		HANDOFF_TILE_LIB=$(HANDOFF)/mxu_tile_$(3).lib) \
		HANDOFF_REPORT=$$@ HANDOFF_PATHS=$(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).rpt)
endef
$(foreach view,model flat,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,\
	$(eval $(call handoff_timing,$(view),$(mode),$(corner))))))

$(HANDOFF)/handoff_timing.txt: $(HANDOFF_SESSIONS) $(HANDOFF_TOP_SIGNOFF)/report.json flow/handoff/compare_timing.py
	python3 flow/handoff/compare_timing.py --signoff $(HANDOFF_TOP_SIGNOFF)/report.json \
		--tolerance-ps $(HANDOFF_TOLERANCE_PS) --insertion-limit-ps $(HANDOFF_INSERTION_LIMIT_PS) \
		--skew-limit-ps $(HANDOFF_SKEW_LIMIT_PS) --out $@ $(HANDOFF_SESSIONS) \
		|| { mv $@ $(HANDOFF_WORK)/handoff_timing_failed.txt; false; }

handoff-timing: $(HANDOFF)/handoff_timing.txt

# MANIFEST AND CHECKS
# Every file with its checksum and the run that made it. The check fails
# unless each view is one that a passing sign-off run read or wrote, the
# top's run read this tile and these constraints, and each spare list comes
# from the DEF that its level's run read.
HANDOFF_EXPECTED := $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_SCAN) $(HANDOFF_SPARES) handoff_timing.txt
HANDOFF_SOURCES := $(foreach name,$(HANDOFF_TILE_COPIES),$(name)=$(HANDOFF_TILE_VIEWS)/$(name)) \
	mxu_tile.gds=$(HANDOFF_TILE_GDS) mxu_top.gds=$(HANDOFF_TOP_GDS) mxu_top.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),mxu_top_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$(corner)).spef)

handoff-check: handoff-views handoff-sdc handoff-scan handoff-spares handoff-timing flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --handoff $(HANDOFF) --out $(HANDOFF)/manifest.txt \
		--top-signoff $(HANDOFF_TOP_SIGNOFF) --tile-signoff $(HANDOFF_TILE_SIGNOFF) \
		--expect $(HANDOFF_EXPECTED) --source $(HANDOFF_SOURCES) \
		--constraints top=$(HANDOFF_TOP_SDC) tile=$(HANDOFF_TILE_SDC) $(if $(HANDOFF_RUN),--run '$(HANDOFF_RUN)') \
		--previous $(HANDOFF_PREVIOUS) --previous-name '$(HANDOFF_PREVIOUS_NAME)'
	python3 flow/handoff/manifest.py --handoff $(HANDOFF) --out $(HANDOFF)/manifest.txt \
		--top-signoff $(HANDOFF_TOP_SIGNOFF) --tile-signoff $(HANDOFF_TILE_SIGNOFF) --expect $(HANDOFF_EXPECTED) \
		$(if $(HANDOFF_RUN),--run '$(HANDOFF_RUN)') --content-list $(HANDOFF_WORK)/content.txt
