ifndef pnr_script
include tools/flow.mk
endif

CHECK_BUILD := build/checks
CHECK_THREADS ?= 4
CHECK_CORNERS ?= SS FF
CHECK_SDC ?= constraints/mxu_top.sdc
CHECK_FLAT_SDC ?= constraints/mxu_flat.sdc
CHECK_UNANNOTATED_LIMIT ?= 10

# Budgets of the specification. The T0 and feedthrough budgets follow the
# speed grade (constraints/grade.tcl).
CHECK_LATENCY_LIMIT ?= 600
CHECK_SKEW_LIMIT ?= 100
CHECK_CLOCK_CORNERS ?= SS

# INPUTS
# Each level comes from its sign-off output folder when one is named
# (CHECK_TILE_SIGNOFF, CHECK_TOP_SIGNOFF), else from the flow's routed
# results, else from its placed database with estimated parasitics.
CHECK_TILE_RESULTS := build/mxu_tile/results/asap7/mxu_tile/base
CHECK_TOP_RESULTS := build/mxu_top/results/asap7/mxu_top/$(if $(TOP_PATCH),patch,base)
CHECK_PLACED := $(CHECK_BUILD)/placed

# $(call check_level,signoff folder,results folder,name) gives the netlist and
# a SPEF with CORNER in place of the corner's name
check_level = $(strip \
	$(if $(1),$(1)/layout/final.v $(1)/parasitics/CORNER.spef, \
	$(if $(wildcard $(2)/6_final.spef),$(2)/6_final.v $(2)/6_final.spef, \
	$(CHECK_PLACED)/$(3).v $(CHECK_PLACED)/$(3).spef)))

CHECK_TILE := $(call check_level,$(CHECK_TILE_SIGNOFF),$(CHECK_TILE_RESULTS),mxu_tile)
CHECK_TOP := $(call check_level,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_RESULTS),mxu_top)
CHECK_EXPORTS := $(filter $(CHECK_PLACED)/%,$(CHECK_TILE) $(CHECK_TOP))

# PLACED LEVELS
check_export = $(call pnr_script,checks/placed_parasitics.tcl,$(CHECK_PLACED)/$(1).log, \
	CHECK_LIBS='$(strip $(call asap7_libs,SS,LVT RVT SLVT))' CHECK_DB=$(2) \
	CHECK_SET_RC=$(ASAP7_DIR)/setRC.tcl CHECK_SPEF=$(CHECK_PLACED)/$(1).spef CHECK_NETLIST=$(CHECK_PLACED)/$(1).v)

$(CHECK_PLACED)/mxu_tile.spef: $(CHECK_TILE_RESULTS)/3_place.odb checks/placed_parasitics.tcl
	@mkdir -p $(CHECK_PLACED)
	@$(call check_export,mxu_tile,$<)

$(CHECK_PLACED)/mxu_top.spef: build/mxu_top/results/asap7/mxu_top/base/3_place.odb checks/placed_parasitics.tcl
	@mkdir -p $(CHECK_PLACED)
	@$(call check_export,mxu_top,$<)

# The netlist is written after the parasitics.
$(CHECK_PLACED)/%.v: $(CHECK_PLACED)/%.spef
	@test -f $@

# FLAT CHECKS
check_vars = CHECK_CORNER=$(1) CHECK_LIBS='$(strip $(call asap7_libs,$(1),LVT RVT SLVT))' \
	CHECK_TOP_NETLIST=$(word 1,$(CHECK_TOP)) CHECK_TOP_SPEF=$(subst CORNER,$(1),$(word 2,$(CHECK_TOP))) \
	CHECK_TILE_NETLIST=$(word 1,$(CHECK_TILE)) CHECK_TILE_SPEF=$(subst CORNER,$(1),$(word 2,$(CHECK_TILE))) \
	CHECK_SDC=$(CHECK_SDC) CHECK_FLAT_SDC=$(CHECK_FLAT_SDC) CHECK_UNANNOTATED_LIMIT=$(CHECK_UNANNOTATED_LIMIT) \
	CHECK_LATENCY_LIMIT=$(CHECK_LATENCY_LIMIT) CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
	CHECK_CLOCK_CORNERS='$(CHECK_CLOCK_CORNERS)' \
	CHECK_REPORT=$(CHECK_BUILD)/$(2)_$(1).txt CHECK_PATHS=$(CHECK_BUILD)/$(2)_$(1).rpt

# $(call flat_check,script,corner) runs one corner in a session of its own and
# prints the verdict. The report and paths go to build/checks.
flat_check = echo "$(1) $(2): $(CHECK_TOP) $(CHECK_TILE)" && \
	$(call pnr_script,checks/$(1).tcl,$(CHECK_BUILD)/$(1)_$(2).log,$(call check_vars,$(2),$(1))) && \
	grep -E '^(note|unannotated|setup|hold|worst|insertion|PASS)' $(CHECK_BUILD)/$(1)_$(2).log

# Every corner runs even when an earlier one fails.
flat_checks = mkdir -p $(CHECK_BUILD) && status=0 && \
	$(foreach corner,$(CHECK_CORNERS),{ $(call flat_check,$(1),$(corner)); } || status=1;) \
	exit $$status

.PHONY: flat-timing flat-stall-report clock-report
flat-timing flat-stall-report clock-report $(CHECK_EXPORTS): THREADS = $(CHECK_THREADS)

flat-timing: $(CHECK_EXPORTS)
	@$(call flat_checks,flat_timing)

flat-stall-report: $(CHECK_EXPORTS)
	@$(call flat_checks,flat_stall_report)
	@cat $(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/flat_stall_report_$(corner).txt)

clock-report: $(CHECK_EXPORTS)
	@$(call flat_checks,clock_report)
	@cat $(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/clock_report_$(corner).txt)

# SPARE CELLS
# Each level's spare cells against the plan (checks/spares.tcl): groups and
# mix, fixed and dont_touch, tied inputs, unloaded outputs, registers on the
# tree and on a chain, and utilization with and without them.
SPARES_GROUPS_mxu_tile := 16
SPARES_GROUPS_mxu_top := 20
CHECK_RESULTS_mxu_tile := $(CHECK_TILE_RESULTS)
CHECK_RESULTS_mxu_top := $(CHECK_TOP_RESULTS)

# $(call spares_check,level,database,stage)
SPARES_USED_mxu_top := $(if $(TOP_PATCH),build/mxu_top/patch.txt)

spares_check = mkdir -p $(CHECK_BUILD) && \
	SPARES_DB=$(2) SPARES_GROUPS=$(SPARES_GROUPS_$(1)) SPARES_STAGE=$(3) SPARES_USED=$(if $(filter final,$(3)),$(SPARES_USED_$(1))) \
	SPARES_REPORT=$(CHECK_BUILD)/spares_$(1)_$(3).txt $(PNR_EXE) -no_init -exit checks/spares.tcl \
	> $(CHECK_BUILD)/spares_$(1)_$(3).log 2>&1; status=$$?; \
	cat $(CHECK_BUILD)/spares_$(1)_$(3).txt 2>/dev/null || tail -5 $(CHECK_BUILD)/spares_$(1)_$(3).log; \
	test $$status -eq 0 && grep -q '^SPARES PASS' $(CHECK_BUILD)/spares_$(1)_$(3).txt

.PHONY: spares-check spares-check-tile-placed
spares-check:
	@status=0; \
	for level in mxu_tile mxu_top; do echo "$$level:"; \
	  $(MAKE) --no-print-directory -f checks/checks.mk spares-level SPARES_LEVEL=$$level || status=1; done; \
	exit $$status

.PHONY: spares-level
spares-level:
	@$(call spares_check,$(SPARES_LEVEL),$(CHECK_RESULTS_$(SPARES_LEVEL))/6_final.odb,final)

spares-check-tile-placed: $(CHECK_TILE_RESULTS)/3_place.odb
	@$(call spares_check,mxu_tile,$<,placed)

# SPARE REACH TRIAL
# A metal-only change on a copy of each level's routed database
# (flow/spare_trial.tcl): every spare output gets a wire, one register is
# taken through its clock gate and must be timed, and the router must end
# clean. Nothing of it reaches the design.
SPARES_LAYERS_mxu_tile := M2-M6
SPARES_LAYERS_mxu_top := M2-M7
SPARES_LIBS_mxu_tile := $(call asap7_libs,SS,LVT SLVT RVT)
SPARES_LIBS_mxu_top := $(call asap7_libs,SS,LVT RVT SLVT) build/mxu_tile/views_final/mxu_tile_ss.lib

.PHONY: spare-trial spare-trial-level
spare-trial:
	@status=0; \
	for level in mxu_tile mxu_top; do echo "$$level:"; \
	  $(MAKE) --no-print-directory -f checks/checks.mk spare-trial-level SPARES_LEVEL=$$level || status=1; done; \
	exit $$status

spare-trial-level:
	@mkdir -p $(CHECK_BUILD)/trial
	@$(call pnr_script,flow/spare_trial.tcl,$(CHECK_BUILD)/trial/$(SPARES_LEVEL).log, \
		TRIAL_DB=$(CHECK_RESULTS_$(SPARES_LEVEL))/6_final.odb TRIAL_LAYERS=$(SPARES_LAYERS_$(SPARES_LEVEL)) \
		TRIAL_LIBS='$(strip $(SPARES_LIBS_$(SPARES_LEVEL)))' TRIAL_SDC=$(CHECK_RESULTS_$(SPARES_LEVEL))/6_final.sdc \
		TRIAL_SET_RC=$(ASAP7_DIR)/setRC.tcl \
		TRIAL_REPORT=$(CHECK_BUILD)/trial/$(SPARES_LEVEL).txt TRIAL_DRC=$(CHECK_BUILD)/trial/$(SPARES_LEVEL).drc \
		TRIAL_WIRING_CHECK=tools/wiring_check.tcl); \
	status=$$?; cat $(CHECK_BUILD)/trial/$(SPARES_LEVEL).txt 2>/dev/null; exit $$status

# INPUT SETUP REQUIREMENTS
# Each input bus's setup requirement in the tile's slow Liberty view, with
# TILE_INPUTS_BASE (a view or its folder) to compare with. The view is read
# as it stands and is not a prerequisite, so that this check never starts a
# layout stage.
PYTHON ?= python3
TILE_INPUTS ?= build/mxu_tile/views_final
TILE_INPUTS_BASE ?=
TILE_INPUTS_PINS ?=

inputs_view = $(if $(filter %.lib %.lib.gz,$(1)),$(1),$(1)/mxu_tile_ss.lib)

.PHONY: tile-inputs
tile-inputs:
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) checks/input_requirements.py $(call inputs_view,$(TILE_INPUTS)) \
		$(if $(TILE_INPUTS_BASE),--base $(call inputs_view,$(TILE_INPUTS_BASE))) \
		$(foreach pin,$(TILE_INPUTS_PINS),--pin '$(pin)') --out $(CHECK_BUILD)/inputs_mxu_tile.txt
