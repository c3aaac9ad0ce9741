THREADS ?= 8
PYTHON ?= python3

.DEFAULT_GOAL := all

include tools/flow.mk
include flow/tile/tile.mk
include flow/top/top.mk
include checks/checks.mk
include checks/timing_read.mk
include checks/scan.mk
include flow/handoff/handoff.mk

.PHONY: all ci check-model function early signoff targets route-counts handoff clean

all: handoff

# MODEL
check-model:
	$(PYTHON) model/check_model.py

# FUNCTION
# The bench runs on the RTL under the sign-off command, each level with its
# own output folder; mutants and coverage follow the passing bench.
.PHONY: function-top function-tile
function: function-top function-tile

function-top:
	signoff run signoff/mxu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top-function

function-tile:
	signoff run signoff/mxu_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/tile-function

# EARLY CHECKS
# Constraints and taps of the placed tile, and the top's constraints on its
# synthesized netlist.
.PHONY: early-tile early-top
early: early-tile early-top

early-tile: tile-place
	signoff run signoff/mxu_tile.toml --early build/mxu_tile/mxu_tile_placed.def -j $(THREADS) --out build/signoff/tile-early

early-top: tile-abstract top-synth
	signoff run signoff/mxu_top.toml -D tile_views=build/mxu_tile/views --early build/mxu_top/synth/mxu_top.v \
		-j $(THREADS) --out build/signoff/top-early

# CONTINUOUS INTEGRATION
# The top's function run, the longest step, takes one lane of four threads,
# and the rest runs in order in a second lane of four. That lane is a serial
# make because the stock flow's stages must not overlap. The top is placed
# and checked on the placed tile's views, so that CI needs no routed tile.
CI_THREADS := 4

.PHONY: ci-lane
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target function-top ci-lane

ci-lane:
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_THREADS) TOP_THREADS=$(CI_THREADS) \
		TOP_TILE_VIEWS=build/mxu_tile/views check-model function-tile tile-place tile-stage-check tile-check \
		spares-check-tile-placed tile-equiv-placed early top-check

# SIGN-OFF
# Every level from its sources to GDS, the whole sign-off run of the tile and
# then of the top, and the project's own checks across the hierarchy. The
# flat checks read sign-off's netlists and parasitics of both levels. The
# flow's own extraction, one for both corners, reads the tile's lane paths
# some 10 ps slower (run 035).
signoff:
	$(MAKE) tile-signoff tile-handoff
	$(MAKE) top-final
	$(MAKE) top-signoff
	$(MAKE) CHECK_TILE_SIGNOFF=build/signoff/mxu_tile CHECK_TOP_SIGNOFF=build/signoff/mxu_top \
		tile-check tile-check-final top-check flat-timing flat-stall-report clock-report scan-shift four-state targets \
		spares-check spare-trial route-counts power-breakdown

# THE 1.2 GHZ GRADE
# The signed-off layouts timed and powered at 833 ps, each level in a run
# with its own output folder, and the unit's power held to its ceiling at
# that period. The IR drop is judged at 769 ps, where the current is
# higher. The tile's views are the same for both grades, since their
# arcs do not depend on the period. Sign-off counts a tile with the power
# of the tile's run that the top names (tile_report), but not that of a run
# of part of the checks (run 041); by default the top names the whole run
# at 769 ps, which put 769 ps tiles into an 833 ps unit (run 040). The top's run at
# 833 ps names the tile's run at 833 ps, a run of part of the checks, so
# the top counts no tile power; the targets add sixteen tiles of that
# run's and fail if the top had counted any other.
GRADE_833 := MXU_CORE_PERIOD=833 signoff run
GRADE_833_CHECKS := --only timing,power -D bench_period=0.833 -j $(THREADS)

.PHONY: signoff-833
signoff-833:
	@mkdir -p build/checks
	$(GRADE_833) signoff/mxu_tile.toml $(GRADE_833_CHECKS) --out build/signoff/mxu_tile-833 \
		> build/checks/signoff_mxu_tile-833.log 2>&1 || { tail -20 build/checks/signoff_mxu_tile-833.log; false; }
	tail -2 build/checks/signoff_mxu_tile-833.log
	$(GRADE_833) signoff/mxu_top.toml $(GRADE_833_CHECKS) -D tile_report=build/signoff/mxu_tile-833/report.json \
		--out build/signoff/mxu_top-833 > build/checks/signoff_mxu_top-833.log 2>&1 \
		|| { tail -20 build/checks/signoff_mxu_top-833.log; false; }
	tail -2 build/checks/signoff_mxu_top-833.log
	$(PYTHON) checks/targets.py --power build/signoff/mxu_top-833/report.json \
		--tile-power build/signoff/mxu_tile-833/report.json

# POWER BREAKDOWN
# Each level's power by class, function, threshold and drive, from its
# sign-off run.
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p build/checks
	$(PYTHON) checks/power_breakdown.py --run build/signoff/mxu_tile --level mxu_tile --out build/checks/power_mxu_tile.txt
	$(PYTHON) checks/power_breakdown.py --run build/signoff/mxu_top --level mxu_top --out build/checks/power_mxu_top.txt

targets:
	$(PYTHON) checks/targets.py \
		--level mxu_tile build/mxu_tile/mxu_tile_final.def build/signoff/mxu_tile/report.json \
		--level mxu_top build/mxu_top/mxu_top_final.def build/signoff/mxu_top/report.json \
		--power build/signoff/mxu_top/report.json

# ROUTE COUNTS
# Each routing stage's detailed-routing passes and the violation count that
# it ends with, from the stage logs.
route-counts:
	@mkdir -p build/checks
	$(PYTHON) tools/route_counts.py --stage mxu_tile-route build/mxu_tile/route.log \
		--stage mxu_top-route build/mxu_top/route.log --stage mxu_top-hold-repair build/mxu_top/eco.log \
		$(if $(TOP_PATCH),--stage mxu_top-patch build/mxu_top/patch.log) \
		--out build/checks/route_counts.txt

# HAND-OFF
# The signed-off views of both levels for chip integration, their plain
# constraints, scan chain lists, a plain timing session against the sign-off
# run, and the manifest (flow/handoff/handoff.mk).
handoff: tile-handoff top-final
	$(MAKE) --no-print-directory handoff-check

clean:
	rm -rf build/*
