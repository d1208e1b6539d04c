# ECO revision: the same-home skip. The frozen RTL, bench and model stay as
# they are; their changes are patches applied to a copy in $(ECO_SRC).
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_JOBS ?= 4

.PHONY: eco-src eco-sim eco-synth eco-layout

# A patch that no longer applies exactly stops the build. The RTL copy is
# enough for synthesis; the bench needs both.
$(ECO_SRC)/rtl.patched: $(RTL) $(RTL_INCLUDES) eco/rtl.patch
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --quiet < eco/rtl.patch
	touch $@

$(ECO_SRC)/patched: $(ECO_SRC)/rtl.patched $(BENCH) $(SIM_MODELS) eco/bench.patch
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r tb model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --quiet < eco/bench.patch
	touch $@

eco-src: $(ECO_SRC)/patched

# Bench on the patched copy: every run of the base revision, with the bit
# clear, and the runs of eco/runs.txt
$(ECO_BUILD)/sim/Vhre_tb: $(ECO_SRC)/patched
	mkdir -p $(ECO_BUILD)/sim
	verilator --binary --timing -I$(ECO_SRC)/rtl -Wno-fatal -j $(ECO_JOBS) --Mdir $(ECO_BUILD)/sim \
	  --top-module hre_tb $(addprefix $(ECO_SRC)/,$(BENCH) $(RTL) $(SIM_MODELS)) -o Vhre_tb

eco-sim: $(ECO_BUILD)/sim/Vhre_tb
	mkdir -p $(ECO_BUILD)/sim/logs
	python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' > $(ECO_BUILD)/sim/runs.txt
	grep -v '^#' eco/runs.txt >> $(ECO_BUILD)/sim/runs.txt
	period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_BUILD)/sim/logs/$$name.log; \
	  timeout 300 $(ECO_BUILD)/sim/Vhre_tb $$run +period_ns=$$period > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$name  $$(grep '^FIGURE\|skipping requests' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL  $$name  ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(ECO_BUILD)/sim/runs.txt; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# Synthesis of the patched slice with the flow's own settings
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/hre_slice/config.mk) \
	PROJECT_ROOT=$(abspath $(ECO_SRC)) \
	DESIGN_JSON=$(abspath designs/hre_slice.json) \
	SDC_FILE=$(abspath constraints/hre_slice_func.sdc) \
	WORK_HOME=$(abspath $(ECO_BUILD))/orfs \
	NUM_CORES=$(ECO_JOBS) \
	"DONT_USE_CELLS=$(FLOW_DONT_USE)"
ECO_RESULTS = $(abspath $(ECO_BUILD))/orfs/results/asap7/hre_slice/base

$(ECO_BUILD)/synth.v: $(ECO_SRC)/rtl.patched flow/hre_slice/config.mk flow/common.mk
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_BUILD)/synth.v

# The patch of the base netlist, written and checked by simulation against
# the resynthesized netlist. It is committed; this rule writes it again.
.PHONY: eco-patch
eco-patch: $(FLOW_BUILD)/hre_slice/synth.v $(ECO_BUILD)/synth.v
	python3 eco/make_patch.py $(FLOW_BUILD)/hre_slice/synth.v $(ECO_BUILD)/synth.v eco/slice_patch.tcl

# The ECO stage on a copy of the routed base database of the slice, then
# the base flow's finishing stage (fill, final database, netlist, GDS)
ECO_BASE_DB ?= $(FLOW_BUILD)/hre_slice/final.odb
ECO_STAGE_ENV = FLOW_LEVEL=hre_slice FLOW_WORK=$(abspath $(ECO_BUILD)) FLOW_DIR=$(abspath flow) \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	FLOW_VARS=$(abspath $(FLOW_BUILD))/hre_slice/orfs/objects/asap7/hre_slice/base/vars.tcl

# A new base starts from the pins of eco/access_pins.txt: those on which
# detailed routing stopped (DRT-1231) on the base of record, in the first
# and second attempts of both its runs (the ECO stage is repeatable). A pin
# that the base doesn't have is skipped.
$(ECO_BUILD)/base.odb: $(ECO_BASE_DB) eco/access_pins.txt
	mkdir -p $(ECO_BUILD)/reports
	cp eco/access_pins.txt $(ECO_BUILD)/reports/eco_access_pins.txt
	cp $< $@

$(ECO_BUILD)/eco_global.odb: $(ECO_BUILD)/base.odb $(ECO_BUILD)/synth.v eco/eco_stage.tcl eco/slice_patch.tcl eco/check_patch.py eco/netlist_sim.py
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp eco/eco_stage.tcl $(ECO_BUILD)/logs/eco_stage.tcl
	$(ECO_STAGE_ENV) ECO_PATCH=$(abspath eco/slice_patch.tcl) ECO_DIR=$(abspath eco) ECO_SYNTH=$(abspath $(ECO_BUILD))/synth.v \
	  openroad -no_init -no_splash -exit -threads $(ECO_JOBS) \
	  -log $(ECO_BUILD)/logs/eco_stage.log $(ECO_BUILD)/logs/eco_stage.tcl

# Detailed routing, in a fresh session for each attempt. A pin on which
# the router finds no access point (DRT-1231) has its net routed anew in
# every later attempt, also in a later make on the same base.
ECO_ROUTE_ATTEMPTS ?= 5
$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/eco_global.odb eco/eco_route.tcl
	cp eco/eco_route.tcl $(ECO_BUILD)/logs/eco_route.tcl
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  $(ECO_STAGE_ENV) openroad -no_init -no_splash -exit -threads $(ECO_JOBS) \
	    -log $(ECO_BUILD)/logs/eco_route_$$attempt.log $(ECO_BUILD)/logs/eco_route.tcl && exit 0; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_BUILD)/logs/eco_route_$$attempt.log \
	    > $(ECO_BUILD)/reports/eco_access_new.txt; \
	  test -s $(ECO_BUILD)/reports/eco_access_new.txt || exit 1; \
	  cat $(ECO_BUILD)/reports/eco_access_new.txt >> $(ECO_BUILD)/reports/eco_access_pins.txt; \
	done; \
	exit 1

# One run makes all four files (a grouped target: as separate targets, make
# -j ran the stage twice at once)
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/routed.odb flow/scripts/finish.tcl
	cp flow/scripts/finish.tcl $(ECO_BUILD)/logs/finish.tcl
	$(ECO_STAGE_ENV) openroad -no_init -no_splash -exit -threads $(ECO_JOBS) \
	  -log $(ECO_BUILD)/logs/finish.log $(ECO_BUILD)/logs/finish.tcl

eco-layout: $(ECO_BUILD)/final.gds

# Design description of the patched copy, for the ECO's sign-off
# (signoff/hre_slice_eco.toml reads it as $eco/hre_slice.json)
.PHONY: eco-design
$(ECO_BUILD)/hre_slice.json: designs/hre_slice.json eco/signoff_runs.txt eco/design_json.py $(ECO_SRC)/patched
	python3 eco/design_json.py designs/hre_slice.json $(ECO_SRC) eco/signoff_runs.txt $@

eco-design: $(ECO_BUILD)/hre_slice.json

# Abstract of a finished ECO level: LEF and one Liberty per corner, each
# corner in a session of its own, as the base flow writes them
eco_abstract = mkdir -p $(1)/logs $(1)/abstract && \
	for corner in slow typical fast; do \
	  cp flow/scripts/abstract.tcl $(1)/logs/abstract_$$corner.tcl; \
	  $(2) FLOW_CORNER=$$corner ABSTRACT_STAGE=final openroad -no_init -no_splash -exit -threads $(ECO_JOBS) \
	    -log $(1)/logs/abstract_$$corner.log $(1)/logs/abstract_$$corner.tcl || exit 1; \
	done

.PHONY: eco-abstract
$(ECO_BUILD)/abstract/hre_slice.lef: $(ECO_BUILD)/final.odb flow/scripts/open.tcl flow/scripts/abstract.tcl constraints/hre_slice_func.sdc
	$(call eco_abstract,$(ECO_BUILD),$(ECO_STAGE_ENV))

# The top's ECO revision. Its netlist is the base's, and its database is
# the routed base top, finished again with the ECO slice's GDS merged in.
# ECO_TOP_BUILD is laid out as the flow's build folder, so that the base
# stages find the ECO slice under hre_slice and the base redirect under
# hre_redirect.
ECO_TOP_BASE ?= $(FLOW_BUILD)/hre_top
ECO_TOP_BUILD = $(ECO_BUILD)/top
ECO_TOP = $(ECO_TOP_BUILD)/hre_top
ECO_TOP_ENV = FLOW_LEVEL=hre_top FLOW_WORK=$(abspath $(ECO_TOP)) FLOW_DIR=$(abspath flow) \
	FLOW_BUILD=$(abspath $(ECO_TOP_BUILD)) FLOW_VARS=$(abspath $(ECO_TOP))/vars.tcl

.PHONY: eco-top

# The base top's resolved ORFS variables name the base build folder, which
# the stages would otherwise take their blocks from. The top's synthesis
# writes them (ORFS's vars target), so that is the prerequisite: with the
# file itself, make on an empty build/ had no rule for it.
ECO_TOP_BASE_VARS = $(FLOW_BUILD)/hre_top/orfs/objects/asap7/hre_top/base/vars.tcl
$(ECO_TOP)/vars.tcl: $(FLOW_BUILD)/hre_top/synth.v
	mkdir -p $(ECO_TOP)
	test -f $(ECO_TOP_BASE_VARS)
	echo 'source $(abspath $(ECO_TOP_BASE_VARS))' > $@
	echo 'set env(FLOW_BUILD) $(abspath $(ECO_TOP_BUILD))' >> $@

$(ECO_TOP_BUILD)/blocks.linked: $(ECO_BUILD)/final.gds $(ECO_BUILD)/abstract/hre_slice.lef \
		$(FLOW_BUILD)/hre_redirect/final.gds $(FLOW_BUILD)/hre_redirect/abstract/hre_redirect.lef
	mkdir -p $(ECO_TOP_BUILD)/hre_slice
	ln -sfn $(abspath $(ECO_BUILD))/final.gds $(ECO_TOP_BUILD)/hre_slice/final.gds
	ln -sfn $(abspath $(ECO_BUILD))/abstract $(ECO_TOP_BUILD)/hre_slice/abstract
	ln -sfn $(abspath $(FLOW_BUILD))/hre_redirect $(ECO_TOP_BUILD)/hre_redirect
	touch $@

# The patched copy synthesized as the top. Its own RTL is not patched and
# the partitions are black boxes there, so it must give the base netlist
# but for the source attributes.
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/hre_top/config.mk) \
	PROJECT_ROOT=$(abspath $(ECO_SRC)) \
	DESIGN_JSON=$(abspath design.json) \
	SDC_FILE=$(abspath constraints/hre_top_func.sdc) \
	WORK_HOME=$(abspath $(ECO_TOP))/orfs \
	NUM_CORES=$(ECO_JOBS) \
	"DONT_USE_CELLS=$(FLOW_DONT_USE)"
ECO_TOP_RESULTS = $(abspath $(ECO_TOP))/orfs/results/asap7/hre_top/base

$(ECO_TOP)/synth.v: $(ECO_SRC)/rtl.patched $(ECO_TOP_BASE)/synth.v flow/hre_top/config.mk flow/common.mk
	$(ECO_TOP_ORFS) clean_synth
	$(ECO_TOP_ORFS) $(ECO_TOP_RESULTS)/1_2_yosys.v
	diff -q <(grep -v '(\* src = ' $(ECO_TOP_RESULTS)/1_2_yosys.v) <(grep -v '(\* src = ' $(ECO_TOP_BASE)/synth.v)
	cp $(ECO_TOP_RESULTS)/1_2_yosys.v $@

# The start of the ECO. Its DEF, written with the database, is the start
# of the frozen comparison, since signoff takes no start that equals the
# final layout, and here the database does not change.
$(ECO_TOP)/base.odb: $(ECO_TOP_BASE)/final.odb
	mkdir -p $(ECO_TOP)
	cp $< $@

$(ECO_TOP)/base.def: $(ECO_TOP_BASE)/final.def
	mkdir -p $(ECO_TOP)
	cp $< $@

# Timed with the ECO slice's views, the base top needs no fix, so the
# routed database is the base's final one. Its fill is placed already,
# and the finishing stage adds none.
$(ECO_TOP)/routed.odb: $(ECO_TOP)/base.odb
	cp $< $@

$(ECO_TOP)/final.odb $(ECO_TOP)/final.v $(ECO_TOP)/final.gds &: $(ECO_TOP)/routed.odb $(ECO_TOP)/vars.tcl $(ECO_TOP_BUILD)/blocks.linked \
		flow/scripts/open.tcl flow/scripts/open_corners.tcl flow/scripts/finish.tcl flow/scripts/def_via_prefix.py
	mkdir -p $(ECO_TOP)/logs
	cp flow/scripts/finish.tcl $(ECO_TOP)/logs/finish.tcl
	$(ECO_TOP_ENV) openroad -no_init -no_splash -exit -threads $(ECO_JOBS) \
	  -log $(ECO_TOP)/logs/finish.log $(ECO_TOP)/logs/finish.tcl

$(ECO_TOP)/abstract/hre_top.lef: $(ECO_TOP)/final.odb $(ECO_TOP)/vars.tcl $(ECO_TOP_BUILD)/blocks.linked \
		flow/scripts/open.tcl flow/scripts/abstract.tcl constraints/hre_top_func.sdc
	$(call eco_abstract,$(ECO_TOP),$(ECO_TOP_ENV))

eco-abstract: $(ECO_BUILD)/abstract/hre_slice.lef $(ECO_TOP)/abstract/hre_top.lef
eco-top: $(ECO_TOP)/synth.v $(ECO_TOP)/final.gds $(ECO_TOP)/base.def

# Design description of the top's ECO revision, read by
# signoff/hre_top_eco.toml as $eco/hre_top.json
$(ECO_BUILD)/hre_top.json: design.json eco/signoff_runs.txt eco/design_json.py $(ECO_SRC)/patched
	python3 eco/design_json.py design.json $(ECO_SRC) eco/signoff_runs.txt $@

eco-design: $(ECO_BUILD)/hre_top.json

# Sign-off of both changed levels. The redirect is not changed, and its
# base sign-off stands for both revisions. Every run goes ahead, and the
# target fails at the end if any did.
.PHONY: eco-signoff
eco-signoff: $(ECO_BUILD)/hre_slice.json $(ECO_BUILD)/hre_top.json $(ECO_BUILD)/final.gds \
		$(ECO_BUILD)/abstract/hre_slice.lef $(ECO_TOP)/synth.v $(ECO_TOP)/final.gds $(ECO_TOP)/base.def
	status=0; \
	signoff run signoff/hre_slice_eco.toml -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) -D eco=$(ECO_BUILD) \
	  --out $(SIGNOFF_OUT)/hre_slice_eco || status=1; \
	signoff run signoff/hre_top_eco.toml -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) -D eco=$(ECO_BUILD) \
	  -D signoff=$(SIGNOFF_OUT) --out $(SIGNOFF_OUT)/hre_top_eco || status=1; \
	exit $$status

# The top's ECO run for make signoff, after the runs whose reports its
# levels check reads
$(SIGNOFF_OUT)/hre_top_eco.verdict: $(ECO_BUILD)/hre_top.json $(ECO_BUILD)/abstract/hre_slice.lef $(ECO_TOP)/synth.v \
		$(ECO_TOP)/final.gds $(ECO_TOP)/base.def signoff/hre_top_eco.toml \
		$(SIGNOFF_OUT)/hre_slice_eco.verdict $(SIGNOFF_OUT)/hre_redirect.verdict
	$(call signoff_run,hre_top_eco,-D eco=$(ECO_BUILD) -D signoff=$(SIGNOFF_OUT))

# The project's own checks on the ECO revision: scan shift through every
# chain and four-state simulation on the final netlists, SLVT share and
# utilization, then flat timing and flat core_clk insertion and skew from
# the sign-off runs' netlists and parasitics, the redirect's from its base
# run
ECO_CHECKS = $(CHECKS_OUT)/eco
ECO_SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/hre_slice_eco
ECO_SIGNOFF_REDIRECT ?= $(SIGNOFF_OUT)/hre_redirect
ECO_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/hre_top_eco

ECO_WORK_hre_slice = $(ECO_BUILD)
ECO_WORK_hre_top = $(ECO_TOP)
ECO_CHAINS_hre_slice = $(ECO_BUILD)/reports/scan_chains.txt
ECO_CHAINS_hre_top = $(ECO_BUILD)/reports/scan_chains.txt@0,4,8,12 \
	$(FLOW_BUILD)/hre_redirect/reports/scan_chains.txt@16 $(ECO_TOP_BASE)/reports/scan_chains.txt
ECO_NETLISTS_hre_slice = $(ECO_BUILD)/final.v
ECO_NETLISTS_hre_top = $(ECO_BUILD)/final.v $(FLOW_BUILD)/hre_redirect/final.v $(ECO_TOP)/final.v

ECO_FLAT_NETLISTS = $(ECO_SIGNOFF_SLICE)/layout/final.v $(ECO_SIGNOFF_REDIRECT)/layout/final.v \
	$(ECO_SIGNOFF_TOP)/layout/final.v
ECO_FLAT_SPEFS = - $(ECO_SIGNOFF_TOP)/parasitics/$(corner).spef \
	$(foreach index,0 1 2 3,u_slice$(index) $(ECO_SIGNOFF_SLICE)/parasitics/$(corner).spef) \
	u_redirect $(ECO_SIGNOFF_REDIRECT)/parasitics/$(corner).spef

.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final.gds $(ECO_TOP)/final.gds
	mkdir -p $(ECO_CHECKS)
	status=0; \
	$(foreach level,hre_slice hre_top,python3 scripts/checks/scan_shift.py --top $(level) \
	  --netlists $(ECO_NETLISTS_$(level)) --chains $(ECO_CHAINS_$(level)) \
	  --work $(ECO_CHECKS)/scan_$(level) > $(ECO_CHECKS)/scan_$(level).log 2>&1 || status=1; \
	  tail -1 $(ECO_CHECKS)/scan_$(level).log; \
	  python3 scripts/checks/xprop_sim.py --top $(level) --netlists $(ECO_NETLISTS_$(level)) \
	  --work $(ECO_CHECKS)/xprop_$(level) > $(ECO_CHECKS)/xprop_$(level).log 2>&1 || status=1; \
	  tail -1 $(ECO_CHECKS)/xprop_$(level).log; \
	  python3 scripts/checks/slvt_share.py $(level) $(ECO_WORK_$(level))/final.v || status=1; \
	  UTIL_DB=$(ECO_WORK_$(level))/final.odb UTIL_LEVEL=$(level) UTIL_REPORT=$(ECO_CHECKS)/utilization_$(level).txt \
	  openroad -no_init -no_splash -exit scripts/checks/utilization.tcl > $(ECO_CHECKS)/utilization_$(level).log 2>&1 || status=1; \
	  grep '^utilization' $(ECO_CHECKS)/utilization_$(level).log || tail -3 $(ECO_CHECKS)/utilization_$(level).log;) \
	$(foreach corner,$(TIMING_CORNERS),TIMING_CORNER=$(corner) TIMING_TOP=hre_top \
	  TIMING_NETLISTS="$(ECO_FLAT_NETLISTS)" TIMING_SPEFS="$(ECO_FLAT_SPEFS)" TIMING_SDC=constraints/hre_top_func.sdc \
	  TIMING_REPORT=$(ECO_CHECKS)/timing_$(corner).txt \
	  sta -no_init -no_splash -exit scripts/checks/timing_flat.tcl > $(ECO_CHECKS)/timing_$(corner).log 2>&1 || status=1; \
	  grep '^timing_flat\|^note:' $(ECO_CHECKS)/timing_$(corner).log || tail -3 $(ECO_CHECKS)/timing_$(corner).log;) \
	$(foreach corner,$(SIGNOFF_CORNERS),CLOCK_CORNER=$(corner) CLOCK_TOP=hre_top \
	  CLOCK_NETLISTS="$(ECO_FLAT_NETLISTS)" CLOCK_SPEFS="$(ECO_FLAT_SPEFS)" CLOCK_REPORT=$(ECO_CHECKS)/clock_$(corner).txt \
	  sta -no_init -no_splash -exit scripts/checks/clock_flat.tcl > $(ECO_CHECKS)/clock_$(corner).log 2>&1 || status=1; \
	  grep '^clock_flat' $(ECO_CHECKS)/clock_$(corner).log || tail -3 $(ECO_CHECKS)/clock_$(corner).log;) \
	exit $$status

# Hand-off views of the ECO revision: the slice and the top of the ECO, and
# the base redirect, in the same form as the base hand-off
eco_handoff = out=$(HANDOFF_OUT)/eco/$(1); mkdir -p $$out; \
	cp $(2)/final.gds $$out/$(1).gds; \
	cp $(2)/abstract/$(1).lef $(2)/abstract/$(1)_*.lib $$out/; \
	cp $(3)/layout/final.v $$out/$(1).v; \
	for corner in $(SIGNOFF_CORNERS); do cp $(3)/parasitics/$$corner.spef $$out/$(1)_$$corner.spef; done; \
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/hre_common.sdc $$out/

.PHONY: eco-handoff
eco-handoff: $(ECO_BUILD)/abstract/hre_slice.lef $(ECO_TOP)/abstract/hre_top.lef \
		$(FLOW_BUILD)/hre_redirect/abstract/hre_redirect.lef
	set -e; \
	$(call eco_handoff,hre_slice,$(ECO_BUILD),$(ECO_SIGNOFF_SLICE)); \
	$(call eco_handoff,hre_redirect,$(FLOW_BUILD)/hre_redirect,$(ECO_SIGNOFF_REDIRECT)); \
	$(call eco_handoff,hre_top,$(ECO_TOP),$(ECO_SIGNOFF_TOP))

# Two-quad bench on the ECO revision: the frozen two-quad bench with
# eco/quads.patch (the skip bit written by +skip, deliveries of skipping
# requests accepted on their own lane at any time, walks held open longer and
# a quarter of the requests aimed at same-home lines of the sets around each
# walker, so that skipping requests meet walks of their sets, and a count of
# those that must reach 200). With the bit clear it is the base run on the
# patched RTL; with it set, three seeds. The same bench with the bit set must
# fail on the base RTL, which has no skip.
ECO_QUADS = $(ECO_BUILD)/quads
ECO_QUADS_MODELS = $(SIM_MODELS)

$(ECO_QUADS)/hre_quads_tb.sv: tb/hre_quads_tb.sv eco/quads.patch
	mkdir -p $(ECO_QUADS)
	cp tb/hre_quads_tb.sv $@.tmp
	patch --fuzz=0 --forward --quiet $@.tmp < eco/quads.patch
	mv $@.tmp $@

$(ECO_QUADS)/eco/Vhre_quads_tb: $(ECO_QUADS)/hre_quads_tb.sv $(ECO_SRC)/rtl.patched $(SIM_MODELS)
	mkdir -p $(ECO_QUADS)/eco
	verilator --binary --timing -j $(ECO_JOBS) -I$(ECO_SRC)/rtl -Wno-fatal -DHRE_TWO_CLASSES --Mdir $(ECO_QUADS)/eco \
	  --top-module hre_quads_tb $< $(addprefix $(ECO_SRC)/,$(RTL)) $(SIM_MODELS) -o Vhre_quads_tb

$(ECO_QUADS)/base/Vhre_quads_tb: $(ECO_QUADS)/hre_quads_tb.sv $(RTL) $(RTL_INCLUDES) $(SIM_MODELS)
	mkdir -p $(ECO_QUADS)/base
	verilator --binary --timing -j $(ECO_JOBS) -Irtl -Wno-fatal -DHRE_TWO_CLASSES --Mdir $(ECO_QUADS)/base \
	  --top-module hre_quads_tb $< $(RTL) $(SIM_MODELS) -o Vhre_quads_tb

.PHONY: eco-sim-quads
eco-sim-quads: $(ECO_QUADS)/eco/Vhre_quads_tb $(ECO_QUADS)/base/Vhre_quads_tb
	set -e; \
	$(ECO_QUADS)/eco/Vhre_quads_tb +seed=1 +skip=0 > $(ECO_QUADS)/eco_skip0_seed1.log; \
	grep -q '^BENCH PASS' $(ECO_QUADS)/eco_skip0_seed1.log; \
	for seed in 1 2 3; do \
	  $(ECO_QUADS)/eco/Vhre_quads_tb +seed=$$seed +skip=1 > $(ECO_QUADS)/eco_skip1_seed$$seed.log; \
	  grep -q '^BENCH PASS' $(ECO_QUADS)/eco_skip1_seed$$seed.log; \
	done; \
	$(ECO_QUADS)/base/Vhre_quads_tb +seed=1 +skip=1 > $(ECO_QUADS)/base_skip1_seed1.log || true; \
	grep -q '^BENCH FAIL' $(ECO_QUADS)/base_skip1_seed1.log; \
	grep '^FIGURE\|^BENCH' $(ECO_QUADS)/*.log
