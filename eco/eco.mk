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

# A new base also clears the pins that routing on the old one stopped at
$(ECO_BUILD)/base.odb: $(ECO_BASE_DB)
	mkdir -p $(ECO_BUILD)
	rm -f $(ECO_BUILD)/reports/eco_access_pins.txt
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

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds: $(ECO_BUILD)/routed.odb flow/scripts/finish.tcl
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

# The project's own scan shift and four-state checks on the ECO's final
# netlist, with the chain report that the ECO stage writes
.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final.gds
	mkdir -p $(ECO_BUILD)/checks
	status=0; \
	python3 scripts/checks/scan_shift.py --top hre_slice --netlists $(ECO_BUILD)/final.v \
	  --chains $(ECO_BUILD)/reports/scan_chains.txt --work $(ECO_BUILD)/checks/scan \
	  > $(ECO_BUILD)/checks/scan.log 2>&1 || status=1; \
	tail -1 $(ECO_BUILD)/checks/scan.log; \
	python3 scripts/checks/xprop_sim.py --top hre_slice --netlists $(ECO_BUILD)/final.v \
	  --work $(ECO_BUILD)/checks/xprop > $(ECO_BUILD)/checks/xprop.log 2>&1 || status=1; \
	tail -1 $(ECO_BUILD)/checks/xprop.log; \
	exit $$status
