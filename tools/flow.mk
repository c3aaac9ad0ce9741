THREADS ?= 8

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM

# LIBRARIES
# $(call asap7_libs,corner,thresholds), in the order given, so the first sets the units
asap7_libs = $(foreach vt,$(2), \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

SYNTH_LIBS := $(call asap7_libs,SS,LVT SLVT)
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT ?= medium

# SYNTHESIS
# $(call synthesize,top,sources,sdc,out folder,cells not to use,black boxes)
# writes out/TOP.v, out/cells.txt, out/estimate.txt, out/stages/ and out/synth.log
SYNTH_SCRIPT := tools/synth.tcl

synthesize = mkdir -p $(4) && \
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_DONT_USE='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS=$(THREADS) \
	gatesyn $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; false; }

# PLACE AND ROUTE
# The stock flow runs with laypnr in place of openroad. Its own database
# can't be read by openroad, so layouts leave each stage as DEF too.
# $(call orfs,config,work folder,cells not to use,targets,log)
PNR_EXE := /usr/local/bin/laypnr

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(3)' $(4) > $(5) 2>&1 || { tail -20 $(5); false; }

# $(call pnr_script,script,log,variables)
pnr_script = env $(3) $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); false; }

# EQUIVALENCE
# $(call equivalence,top,sources,netlist,stages folder,folder,extra job lines,outputs taken off)
# Outputs that scan adds or rewires are taken off the reference and off a
# copy of the netlist. The checker refuses inputs in its working folder and
# paths through links, so it runs in the real folder with the inputs one
# level below.
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
	gatesyn ref --top $(1) --lib $(firstword $(SYNTH_LIBS)) $(foreach port,$(7),--remove-port $(port)) \
		-o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 && \
	cp $(3) $(5)/in/net.v && cp -r $(4) $(5)/in/stages && \
	for port in $(7); do \
	  perl -0pi -e 's/,\s*'$$port'\s*\)/)/; s/output\s+(\[\d+:\d+\]\s+)?'$$port';/wire $$1'$$port';/' $(5)/in/net.v || exit 1; \
	done && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SYNTH_LIBS)))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  $(6) } > $(5)/job.yaml && \
	( cd $$(realpath $(5)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); \
	status=$$?; tail -3 $(5)/eqcheck.log; exit $$status

empty :=
space := $(empty) $(empty)
comma := ,

# CHANGED REGISTERS
# $(call changed_points,golden netlist,candidate netlist,libraries,folder)
# Compares two netlists register by register and lists every compare point
# that differs in folder/changed.txt, one register or output a line; an
# empty list means the two are equal. Paired registers keep their names.
changed_points = rm -rf $(4) && mkdir -p $(4)/in && cp $(1) $(4)/in/golden.v && cp $(2) $(4)/in/candidate.v && \
	{ echo "input_paths: [in/golden.v, in/candidate.v]"; \
	  echo "verilog_design1_top: mxu_top"; \
	  echo "verilog_design2_top: mxu_top"; \
	  echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(3)))']"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; } > $(4)/job.yaml && \
	( cd $$(realpath $(4)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); \
	python3 tools/changed_points.py $(4)/report.json > $(4)/changed.new && mv $(4)/changed.new $(4)/changed.txt
