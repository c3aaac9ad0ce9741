ifndef four_state_sim
include tools/sim.mk
endif

SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_ASAP7 := $(FLOW_HOME)/platforms/asap7
SCAN_LEFS := $(SCAN_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(SCAN_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_ICG := tb/models/icg_cell.v

.PHONY: scan-shift scan-shift-two-state four-state four-state-rtl four-state-netlist

# NETLISTS
# The routed layout of each level where there is one, else the placed one.
# The top's layout names the tile by its abstract, whose pins are all that is read.
SCAN_TILE_DEF ?= $(firstword $(wildcard build/mxu_tile/mxu_tile_final.def) build/mxu_tile/mxu_tile_placed.def)
SCAN_TOP_DEF ?= $(firstword $(wildcard build/mxu_top/mxu_top_final.def) build/mxu_top/mxu_top_placed.def)
SCAN_TILE_LEF ?= $(or $(TOP_TILE_VIEWS),build/mxu_tile/views)/mxu_tile.lef
SCAN_TILE_NETLIST ?= $(SCAN_BUILD)/tile.v
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/top.v

$(SCAN_BUILD)/tile.v: $(SCAN_TILE_DEF) checks/scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_LEFS='$(SCAN_LEFS)' SCAN_DEF=$< SCAN_VERILOG=$@ \
		openroad -no_init -no_splash -exit checks/scan_netlist.tcl > $(SCAN_BUILD)/tile_netlist.log 2>&1

$(SCAN_BUILD)/top.v: $(SCAN_TOP_DEF) $(SCAN_TILE_LEF) checks/scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_LEFS='$(SCAN_LEFS) $(SCAN_TILE_LEF)' SCAN_DEF=$< SCAN_VERILOG=$@ \
		openroad -no_init -no_splash -exit checks/scan_netlist.tcl > $(SCAN_BUILD)/top_netlist.log 2>&1

# CELL MODELS
# The platform's models are typical RVT only: each cell is taken from its
# RVT twin under the flavour's name. The clock gate has a model of its own.
SCAN_NETLISTS := $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

$(SCAN_BUILD)/cells.v: $(SCAN_NETLISTS) checks/scan_chains.py $(SCAN_ICG)
	python3 checks/scan_chains.py models --netlist $(SCAN_NETLISTS) \
		--stdcell $(SCAN_ASAP7)/verilog/stdcell --icg $(SCAN_ICG) --out $@

# CHAIN TRACE
# A broken chain still leaves an include for the bench, so that the shift
# shows it too. The targets fail on the report afterwards.
$(SCAN_BUILD)/scan_chains.svh: $(SCAN_BUILD)/cells.v
	python3 checks/scan_chains.py trace --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
		--models $< $(SCAN_ICG) --out $@ --report $(SCAN_BUILD)/chains.txt || true

# SHIFT
# Four-state, so that a flop left unknown in a chain shows as X at scan_out
SCAN_SOURCES := $(SCAN_BUILD)/cells.v $(SCAN_ICG) $(SCAN_NETLISTS) checks/scan_shift_tb.sv

scan-shift: $(SCAN_BUILD)/scan_chains.svh $(SCAN_SOURCES)
	printf '%s\n' +incdir+$(SCAN_BUILD) $(SCAN_SOURCES) > $(SCAN_BUILD)/shift.f
	cat $(SCAN_BUILD)/chains.txt
	$(call four_state_sim,$(SCAN_BUILD)/shift.f,scan_shift_tb,$(SCAN_BUILD)/shift.log)
	test -s $(SCAN_BUILD)/chains.txt && ! grep -q '^FAIL' $(SCAN_BUILD)/chains.txt

# The same bench in two states, every flop starting at random. The kit's
# flop primitives update within the clock's own time step, so data raced
# through the gated clocks and chains came out short. Flops are therefore
# modelled from their Liberty next-state function with nonblocking updates.
# The tile is built once as a block of its own: built flat, the top had not
# left the front end after a quarter of an hour.
SCAN_TWO_STATE := $(SCAN_BUILD)/two_state
SCAN_SEQ_LIBS := $(foreach vt,LVT SLVT RVT,$(SCAN_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_BINARY := $(SCAN_TWO_STATE)/obj/Vscan_shift_tb

$(SCAN_TWO_STATE)/cells.v: $(SCAN_NETLISTS) checks/scan_chains.py $(SCAN_ICG)
	mkdir -p $(@D)
	python3 checks/scan_chains.py models --netlist $(SCAN_NETLISTS) \
		--stdcell $(SCAN_ASAP7)/verilog/stdcell --icg $(SCAN_ICG) --liberty $(SCAN_SEQ_LIBS) --out $@

$(SCAN_TWO_STATE)/tile.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nhier_block -module "mxu_tile"\n' > $@

# The generated makefile names the tile's sources and makefile as two targets
# of one rule, which a parallel make verilates twice at once. That step runs
# alone before the parallel build.
$(SCAN_BINARY): $(SCAN_BUILD)/scan_chains.svh $(SCAN_TWO_STATE)/cells.v $(SCAN_TWO_STATE)/tile.vlt \
		$(SCAN_ICG) $(SCAN_NETLISTS) checks/scan_shift_tb.sv
	rm -rf $(SCAN_TWO_STATE)/obj
	{ verilator --cc --exe --main --timing --hierarchical --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--timescale 1ns/1ps --top-module scan_shift_tb -I$(abspath $(SCAN_BUILD)) \
		-Mdir $(SCAN_TWO_STATE)/obj $(abspath $(filter-out %.svh,$^)) && \
	  $(MAKE) -C $(SCAN_TWO_STATE)/obj -f Vscan_shift_tb_hier.mk Vmxu_tile/Vmxu_tile.mk && \
	  $(MAKE) -C $(SCAN_TWO_STATE)/obj -f Vscan_shift_tb_hier.mk -j $(SCAN_THREADS) hier_build; } \
		> $(SCAN_TWO_STATE)/verilate.log 2>&1 || { tail -20 $(SCAN_TWO_STATE)/verilate.log; false; }

scan-shift-two-state: $(SCAN_BINARY)
	cat $(SCAN_BUILD)/chains.txt
	$(SCAN_BINARY) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_TWO_STATE)/shift.log 2>&1; \
		status=$$?; cat $(SCAN_TWO_STATE)/shift.log; exit $$status
	test -s $(SCAN_BUILD)/chains.txt && ! grep -q '^FAIL' $(SCAN_BUILD)/chains.txt

# FOUR-STATE RESET
# The RTL, then the synthesized netlists of both levels, on one bench
SCAN_RTL ?= $(sort $(wildcard rtl/*.v))
SCAN_SYNTH_NETLISTS ?= build/mxu_tile/synth/mxu_tile.v build/mxu_top/synth/mxu_top.v
SCAN_FOUR_STATE := $(SCAN_BUILD)/four_state

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	mkdir -p $(SCAN_FOUR_STATE)
	printf '%s\n' $(SCAN_ICG) $(SCAN_RTL) checks/four_state_tb.sv > $(SCAN_FOUR_STATE)/rtl.f
	$(call four_state_sim,$(SCAN_FOUR_STATE)/rtl.f,four_state_tb,$(SCAN_FOUR_STATE)/rtl.log)

four-state-netlist: $(SCAN_SYNTH_NETLISTS) checks/scan_chains.py
	mkdir -p $(SCAN_FOUR_STATE)
	python3 checks/scan_chains.py models --netlist $(SCAN_SYNTH_NETLISTS) \
		--stdcell $(SCAN_ASAP7)/verilog/stdcell --icg $(SCAN_ICG) --out $(SCAN_FOUR_STATE)/cells.v
	printf '%s\n' +define+GATE_NETLIST $(SCAN_FOUR_STATE)/cells.v $(SCAN_ICG) $(SCAN_SYNTH_NETLISTS) \
		checks/four_state_tb.sv > $(SCAN_FOUR_STATE)/netlist.f
	$(call four_state_sim,$(SCAN_FOUR_STATE)/netlist.f,four_state_tb,$(SCAN_FOUR_STATE)/netlist.log)
