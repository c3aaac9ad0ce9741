# TIMING READING
# Endpoint slacks of the tile, the top and the flat design, setup at SS and
# hold at FF, each read once on sign-off's netlist and parasitics and once on
# the flow's routed results. The failing endpoints are grouped by path class,
# and the flow is compared with sign-off on sign-off's worst endpoints. The
# inputs are read as they stand and are not prerequisites, so that this
# never starts a layout stage.
READ_BUILD := $(CHECK_BUILD)/timing_read
READ_COUNT ?= 200
READ_SIGNOFF_tile ?= build/signoff/mxu_tile
READ_SIGNOFF_top ?= build/signoff/mxu_top

READ_CORNER_setup := SS
READ_CORNER_hold := FF
READ_DELAY_setup := max
READ_DELAY_hold := min
READ_VIEW_setup = $(TOP_TILE_SLOW)
READ_VIEW_hold = $(TOP_TILE_FAST)

READ_LEVELS := tile top flat
READ_READINGS := $(foreach level,$(READ_LEVELS),$(foreach source,signoff flow,$(level)_$(source)_setup $(level)_$(source)_hold))
READ_SLACKS := $(READ_READINGS:%=$(READ_BUILD)/%.tsv)

$(READ_BUILD)/%: THREADS = $(CHECK_THREADS)

# INPUTS
READ_INPUTS = $(foreach level,tile top,$(READ_SIGNOFF_$(level))/layout/final.v \
		$(READ_SIGNOFF_$(level))/parasitics/SS.spef $(READ_SIGNOFF_$(level))/parasitics/FF.spef) \
	$(foreach results,$(CHECK_TILE_RESULTS) $(CHECK_TOP_RESULTS),$(results)/6_final.odb $(results)/6_final.v $(results)/6_final.spef) \
	$(TOP_TILE_SLOW) $(TOP_TILE_FAST) $(TILE_SDC) $(TOP_SDC) $(CHECK_FLAT_SDC)

# Earlier tables are removed first, so that a failed run leaves none behind.
.PHONY: timing-read timing-read-inputs
timing-read-inputs:
	@rm -rf $(READ_BUILD) && mkdir -p $(READ_BUILD)
	@missing=0; for file in $(READ_INPUTS); do \
	  test -s $$file || { echo "FAIL timing read: missing input $$file"; missing=1; }; done; exit $$missing

# LEVELS ON SIGN-OFF'S PARASITICS
# $(call read_level,level,check,libraries)
read_level = $(call pnr_script,checks/level_timing.tcl,$(READ_BUILD)/$(1)_signoff_$(2).log, \
	LEVEL_LIBS='$(strip $(3))' LEVEL_NETLIST=$(READ_SIGNOFF_$(1))/layout/final.v LEVEL_DESIGN=mxu_$(1) \
	LEVEL_SPEF=$(READ_SIGNOFF_$(1))/parasitics/$(READ_CORNER_$(2)).spef LEVEL_SDC=constraints/mxu_$(1).sdc \
	LEVEL_CORNER=$(READ_CORNER_$(2)) LEVEL_DELAY=$(READ_DELAY_$(2)) LEVEL_REPORT=$(READ_BUILD)/$(1)_signoff_$(2).txt \
	LEVEL_SLACKS=$(READ_BUILD)/$(1)_signoff_$(2).tsv LEVEL_PATHS=$(READ_BUILD)/$(1)_signoff_$(2).rpt) && \
	tail -n 1 $(READ_BUILD)/$(1)_signoff_$(2).log

$(READ_BUILD)/tile_signoff_%.tsv: timing-read-inputs
	@$(call read_level,tile,$*,$(call asap7_libs,$(READ_CORNER_$*),LVT SLVT RVT))

$(READ_BUILD)/top_signoff_%.tsv: timing-read-inputs
	@$(call read_level,top,$*,$(call asap7_libs,$(READ_CORNER_$*),LVT RVT SLVT) $(READ_VIEW_$*))

# LEVELS ON THE FLOW'S PARASITICS
# Each level's final report, on the constraints in constraints/
read_flow_slacks = FLOW_SETUP_SLACKS=$(READ_BUILD)/$(1)_flow_setup.tsv FLOW_HOLD_SLACKS=$(READ_BUILD)/$(1)_flow_hold.tsv

$(READ_BUILD)/tile_flow_setup.tsv $(READ_BUILD)/tile_flow_hold.tsv &: timing-read-inputs
	@$(call pnr_script,checks/flow_final_timing.tcl,$(READ_BUILD)/tile_flow.log, \
		$(TILE_LIB_VARS) TILE_DB=$(CHECK_TILE_RESULTS)/6_final.odb TILE_SDC=$(TILE_SDC) \
		TILE_SPEF=$(CHECK_TILE_RESULTS)/6_final.spef TILE_REPORT=$(READ_BUILD)/tile_flow.txt \
		TILE_PATHS=$(READ_BUILD)/tile_flow.rpt FLOW_REPORT_SCRIPT=flow/tile/report_stage.tcl $(call read_flow_slacks,tile))
	@echo "mxu_tile flow: $$(head -n 3 $(READ_BUILD)/tile_flow.txt | tr '\n' ' ')"

$(READ_BUILD)/top_flow_setup.tsv $(READ_BUILD)/top_flow_hold.tsv &: timing-read-inputs
	@$(call pnr_script,checks/flow_final_timing.tcl,$(READ_BUILD)/top_flow.log, \
		$(TOP_STAGE_VARS) TOP_DB=$(CHECK_TOP_RESULTS)/6_final.odb TOP_STAGE_SDC=$(TOP_SDC) TOP_PROPAGATED=1 \
		TOP_SPEF=$(CHECK_TOP_RESULTS)/6_final.spef TOP_REPORT=$(READ_BUILD)/top_flow.txt \
		TOP_PATHS=$(READ_BUILD)/top_flow.rpt FLOW_REPORT_SCRIPT=flow/top/report_stage.tcl $(call read_flow_slacks,top))
	@echo "mxu_top flow: $$(head -n 6 $(READ_BUILD)/top_flow.txt | tr '\n' ' ')"

# FLAT DESIGN
# $(call read_flat,source,check,top netlist,top SPEF,tile netlist,tile SPEF)
read_flat = $(call pnr_script,checks/flat_endpoints.tcl,$(READ_BUILD)/flat_$(1)_$(2).log, \
	CHECK_CORNER=$(READ_CORNER_$(2)) CHECK_LIBS='$(strip $(call asap7_libs,$(READ_CORNER_$(2)),LVT RVT SLVT))' \
	CHECK_TOP_NETLIST=$(strip $(3)) CHECK_TOP_SPEF=$(strip $(4)) CHECK_TILE_NETLIST=$(strip $(5)) CHECK_TILE_SPEF=$(strip $(6)) \
	CHECK_SDC=$(CHECK_SDC) CHECK_FLAT_SDC=$(CHECK_FLAT_SDC) CHECK_UNANNOTATED_LIMIT=$(CHECK_UNANNOTATED_LIMIT) \
	FLAT_DELAY=$(READ_DELAY_$(2)) FLAT_SLACKS=$(READ_BUILD)/flat_$(1)_$(2).tsv) && \
	echo "flat $(1): $$(tail -n 1 $(READ_BUILD)/flat_$(1)_$(2).log)"

$(READ_BUILD)/flat_signoff_%.tsv: timing-read-inputs
	@$(call read_flat,signoff,$*,$(READ_SIGNOFF_top)/layout/final.v,$(READ_SIGNOFF_top)/parasitics/$(READ_CORNER_$*).spef, \
		$(READ_SIGNOFF_tile)/layout/final.v,$(READ_SIGNOFF_tile)/parasitics/$(READ_CORNER_$*).spef)

# The flow extracts once for both corners.
$(READ_BUILD)/flat_flow_%.tsv: timing-read-inputs
	@$(call read_flat,flow,$*,$(CHECK_TOP_RESULTS)/6_final.v,$(CHECK_TOP_RESULTS)/6_final.spef, \
		$(CHECK_TILE_RESULTS)/6_final.v,$(CHECK_TILE_RESULTS)/6_final.spef)

# CLASSES
$(READ_BUILD)/summary.csv: $(READ_SLACKS)
	@rm -f $@.new
	@for reading in $(READ_READINGS); do \
	  $(PYTHON) checks/path_classes.py $(READ_BUILD)/$$reading.tsv --label $$reading --summary $@.new \
	    --out $(READ_BUILD)/classes_$$reading.csv --endpoints $(READ_BUILD)/failing_$$reading.csv || exit 1; done
	@mv $@.new $@

# CORRELATION
# Ports are compared apart from the pins of cells, because a plain session
# reads their budgets 15 to 40 ps below sign-off's output items. The tile's
# outputs are the exception: their bound is a set_max_delay that ignores
# clock latency, which a plain session reads within about 1 ps of sign-off.
# $(call read_correlation,level,check,endpoints)
read_correlation = $(PYTHON) checks/slack_correlation.py --signoff $(READ_BUILD)/$(1)_signoff_$(2).tsv \
	--flow $(READ_BUILD)/$(1)_flow_$(2).tsv --count $(READ_COUNT) --endpoints $(3) --label $(1)_$(2) \
	--summary $@.new --out $(READ_BUILD)/correlation_$(1)_$(2)_$(3).csv

$(READ_BUILD)/correlation.csv: $(READ_SLACKS)
	@rm -f $@.new
	@$(foreach level,$(READ_LEVELS),$(foreach check,setup hold,$(call read_correlation,$(level),$(check),registers) && )) \
		$(call read_correlation,tile,setup,ports)
	@mv $@.new $@

timing-read: $(READ_BUILD)/summary.csv $(READ_BUILD)/correlation.csv
	@cut -d, -f1-5 $(READ_BUILD)/summary.csv | column -s, -t
	@column -s, -t $(READ_BUILD)/correlation.csv
