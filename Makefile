# Mugwort-MXU. `make` builds the hand-off views, `make ci` is the test command
# and `make signoff` rebuilds every level from a clean checkout and signs it off.

THREADS ?= 8
PYTHON ?= python3

.DEFAULT_GOAL := all

include tools/flow.mk
include flow/tile/tile.mk
include flow/top/top.mk
include checks/checks.mk
include checks/scan.mk

.PHONY: all ci check-model function early signoff clean

# MODEL
check-model:
	$(PYTHON) model/check_model.py

# FUNCTION
# The bench runs on the RTL under the sign-off command, each level with its
# own output folder; mutants and coverage follow the passing bench.
function:
	signoff run signoff/mxu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top-function
	signoff run signoff/mxu_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/tile-function

# EARLY CHECKS
# Constraints and taps of the placed tile, and the top's constraints on its
# synthesized netlist.
early: tile-place tile-abstract top-synth
	signoff run signoff/mxu_tile.toml --early build/mxu_tile/mxu_tile_placed.def --out build/signoff/tile-early
	signoff run signoff/mxu_top.toml -D tile_views=build/mxu_tile/views --early build/mxu_top/synth/mxu_top.v --out build/signoff/top-early

# CONTINUOUS INTEGRATION
ci: check-model function tile-place tile-stage-check tile-check tile-equiv-placed early top-check

clean:
	rm -rf build/*
