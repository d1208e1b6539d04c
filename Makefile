# Puno-HRE build
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := hre_slice hre_redirect hre_top
JOBS ?= 4
export TMPDIR ?= /tmp

RTL := $(sort $(wildcard rtl/*.v)) rtl/macros/fakeram7_128x64.v
RTL_INCLUDES := $(wildcard rtl/*.vh)
BENCH := tb/hre_tb.sv model/hre_ref.sv
SIM_MODELS := $(wildcard tb/models/*.v)

# Unchanged sources keep the times that the build folder last saw, so that
# a fresh checkout beside a kept build/ redoes only the stages whose inputs
# changed
ifeq ($(MAKELEVEL),0)
source_times := $(shell python3 scripts/source_times.py build)
$(if $(source_times),$(info $(source_times)))
endif

-include flow/flow.mk
include eco/eco.mk

.PHONY: pictures help ci ci-flow ci-early ci-quads lock design bench mutants model sim lint hub-equiv

help:
	@echo "make ci       checks run by continuous integration"
	@echo "make sim      every bench run on the RTL with Verilator"
	@echo "make model    protocol models (rumur)"
	@echo "make lint     Verilator lint of the RTL"
	@echo "make hub-equiv  the retire hub against the direct form of its rule, and on its bad input"

# Function checks by signoff
lock:
	signoff lock

design bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(JOBS) --out build/signoff/$$level.function || exit 1; \
	done

mutants:
	signoff run signoff/hre_top.toml --only mutants -j $(JOBS) --out build/signoff/hre_top.mutants

# Continuous integration: function checks at every level (mutants and
# coverage at the top, where the bench runs), the slice flow through global
# placement with its floorplan checks, synthesis of the other two levels,
# then the early constraint checks of every level and the two-quad benches
CI_JOBS ?= 4

ci:
	$(MAKE) -j4 ci-function-hre_top ci-function-hre_slice ci-function-hre_redirect ci-flow NUM_CORES=$(CI_JOBS)
	$(MAKE) ci-early
	$(MAKE) ci-quads
	$(MAKE) hub-equiv
	$(MAKE) lint

# Two-quad benches: both mesh classes, the one-class mesh that must hang,
# and the ECO revision's
ci-quads: sim-quads sim-quads-one-class eco-sim-quads

ci-function-hre_top:
	signoff run signoff/hre_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/hre_top.function

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(CI_JOBS) --out build/signoff/$*.function

ci-flow: flow-ci $(FLOW_BUILD)/hre_redirect/synth.v $(FLOW_BUILD)/hre_top/synth.v

ci-early: $(FLOW_BUILD)/hre_slice/global.odb $(FLOW_BUILD)/hre_redirect/synth.v $(FLOW_BUILD)/hre_top/synth.v
	signoff run signoff/hre_slice.toml --early $(FLOW_BUILD)/hre_slice/global.odb -j $(JOBS) --out build/signoff/hre_slice.early
	signoff run signoff/hre_redirect.toml --early $(FLOW_BUILD)/hre_redirect/synth.v -j $(JOBS) --out build/signoff/hre_redirect.early
	signoff run signoff/hre_top.toml --early $(FLOW_BUILD)/hre_top/synth.v -j $(JOBS) --out build/signoff/hre_top.early

# Layout pictures of the placed levels, for runs/. They are drawn from the
# databases as they stand and build nothing.
pictures:
	mkdir -p build/pictures
	for level in $(LEVELS); do \
	  test -f $(FLOW_BUILD)/$$level/placed.odb || { echo "no placed database of $$level"; exit 1; }; \
	  PICTURE_DB=$(FLOW_BUILD)/$$level/placed.odb PICTURE_DUMP=build/pictures/$$level.dump \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > build/pictures/$$level.log || exit 1; \
	  python3 scripts/layout_picture.py build/pictures/$$level.dump runs/$${level}_placed.png 700 || exit 1; \
	done

# Layout pictures of the routed levels, drawn from their GDS as it stands.
# Nothing is built here, so a missing GDS fails before any picture is drawn.
PYTHON_EXE ?= python3

.PHONY: pictures-routed
pictures-routed:
	for level in $(LEVELS); do \
	  test -f $(FLOW_BUILD)/$$level/final.gds || { echo "no GDS of $$level in $(FLOW_BUILD)"; exit 1; }; \
	done
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/gds_picture.py $(FLOW_BUILD)/$$level/final.gds $$level runs/$${level}_routed.png 1200 || exit 1; \
	done

# Own simulation
build/sim/Vhre_tb: $(RTL) $(RTL_INCLUDES) $(BENCH) $(SIM_MODELS)
	mkdir -p build/sim
	verilator --binary --timing -Irtl -Wno-fatal -j $(JOBS) --Mdir build/sim \
	  --top-module hre_tb $(BENCH) $(RTL) $(SIM_MODELS) -o Vhre_tb

sim: build/sim/Vhre_tb
	scripts/run_bench.sh build/sim/Vhre_tb

# Two-quad bench, with the mesh's redirected class (sim-quads), and the
# one-class mesh that feeds mesh_out into mesh_in (sim-quads-one-class),
# which must end in the S3 hang
QUADS_BUILD ?= build
QUADS_SEED ?= 1
QUADS_ARGS ?=
QUADS_SOURCES := tb/hre_quads_tb.sv $(RTL) $(SIM_MODELS)

.PHONY: sim-quads sim-quads-one-class

$(QUADS_BUILD)/sim_quads/Vhre_quads_tb: $(QUADS_SOURCES) $(RTL_INCLUDES)
	mkdir -p $(QUADS_BUILD)/sim_quads
	verilator --binary --timing -j 4 -Irtl -Wno-fatal -DHRE_TWO_CLASSES --Mdir $(QUADS_BUILD)/sim_quads \
	  --top-module hre_quads_tb $(QUADS_SOURCES) -o Vhre_quads_tb

$(QUADS_BUILD)/sim_quads_one/Vhre_quads_tb: $(QUADS_SOURCES) $(RTL_INCLUDES)
	mkdir -p $(QUADS_BUILD)/sim_quads_one
	verilator --binary --timing -j 4 -Irtl -Wno-fatal --Mdir $(QUADS_BUILD)/sim_quads_one \
	  --top-module hre_quads_tb $(QUADS_SOURCES) -o Vhre_quads_tb

sim-quads: $(QUADS_BUILD)/sim_quads/Vhre_quads_tb
	$< +seed=$(QUADS_SEED) $(QUADS_ARGS) | tee $(QUADS_BUILD)/sim_quads/run.log
	grep -q '^BENCH PASS' $(QUADS_BUILD)/sim_quads/run.log

sim-quads-one-class: $(QUADS_BUILD)/sim_quads_one/Vhre_quads_tb
	$< +seed=$(QUADS_SEED) $(QUADS_ARGS) | tee $(QUADS_BUILD)/sim_quads_one/run.log
	grep -q '^HANG at cycle' $(QUADS_BUILD)/sim_quads_one/run.log

lint:
	verilator --lint-only -Wall -Irtl -Wno-DECLFILENAME --top-module hre_top scripts/lint_waivers.vlt $(RTL) $(SIM_MODELS)

model:
	$(MAKE) -C model/murphi model

# The retire hub (its index decoded once into groups of eight entries)
# proven equal to the direct form of its rule, which it replaced after the
# router's reports of release 1.0; the bad input must fail
hub-equiv:
	scripts/checks/hub_equiv.sh rtl/hre_retire_hub.v build/checks/hub_equiv
	scripts/checks/expect_fail.sh 'hub_equiv: FAIL, the hub differs' \
	  scripts/checks/hub_equiv.sh tests/cases/checks/retire_hub_bad.v build/checks/hub_equiv_bad
