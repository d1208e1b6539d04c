# Clock tree, routing and finishing stages of every level, each a fresh
# openroad session on the previous stage's database

# A level's own stage scripts are prerequisites of that level only
level_script = $$(wildcard flow/$$*/$(1).tcl)

BACKEND_STAGE = flow/scripts/open.tcl flow/scripts/open_corners.tcl constraints/hre_common.sdc constraints/%_func.sdc

.PHONY: flow-final $(foreach level,$(FLOW_LEVELS),flow-final-$(level))
flow-final: $(foreach level,$(FLOW_LEVELS),flow-final-$(level))
$(foreach level,$(FLOW_LEVELS),$(eval flow-final-$(level): $(FLOW_BUILD)/$(level)/final.gds))

# Clock tree and repair against it
$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/placed.odb $(BACKEND_STAGE) flow/scripts/cts.tcl flow/scripts/compact_leaves.tcl $(call level_script,cts)
	$(call flow_stage,$*,cts)

# Global routing, where overflow and timing are judged before detailed routing
$(FLOW_BUILD)/%/grt.odb: $(FLOW_BUILD)/%/cts.odb $(BACKEND_STAGE) flow/scripts/route.tcl $(call level_script,route)
	export ROUTE_STEP=global; $(call flow_stage,$*,route,route_global)

# Detailed routing and antenna repair
$(FLOW_BUILD)/%/routed.odb: $(FLOW_BUILD)/%/grt.odb $(BACKEND_STAGE) flow/scripts/route.tcl $(call level_script,route)
	export ROUTE_STEP=detail; $(call flow_stage,$*,route,route_detail)

# Fill, final database, DEF, netlist and GDS, all from one run of the
# stage (the ECO top's frozen check starts from the DEF)
$(FLOW_BUILD)/%/final.odb $(FLOW_BUILD)/%/final.gds $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v: $(FLOW_BUILD)/%/routed.odb flow/scripts/open.tcl flow/scripts/open_corners.tcl flow/scripts/finish.tcl flow/scripts/def_via_prefix.py
	$(call flow_stage,$*,finish)

# The top's hold ECO on its routed database, from flat timing over every
# level (the partitions' netlists and extracted parasitics), then its
# finishing stage from the result
FLOW_FINISH = flow/scripts/open.tcl flow/scripts/open_corners.tcl flow/scripts/finish.tcl flow/scripts/def_via_prefix.py
$(FLOW_BUILD)/hre_top/held.odb: $(FLOW_BUILD)/hre_top/routed.odb $(subst %,hre_top,$(BACKEND_STAGE)) flow/scripts/route.tcl flow/scripts/flat_hold.tcl flow/hre_top/route.tcl \
    $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/final.v $(FLOW_BUILD)/$(level)/abstract/$(level).lef)
	export ROUTE_STEP=hold_eco; $(call flow_stage,hre_top,route,hold_eco)
	export ROUTE_STEP=hold_eco_detail; $(call flow_stage,hre_top,route,hold_eco_detail)

# Then the slew ECO of the partitions (flow/scripts/slew_eco.tcl) on the
# hold ECO's database, in a folder of its own that holds that database and
# its extracted wires under the names the stage reads
TOP_SLEW = $(FLOW_BUILD)/hre_top/slew_eco
top_slew_stage = cd $(CURDIR) && cp flow/scripts/slew_eco.tcl $(TOP_SLEW)/logs/$(1).tcl && \
	ECO_STEP=$(2) FLOW_LEVEL=hre_top FLOW_WORK=$(abspath $(TOP_SLEW)) FLOW_DIR=$(abspath flow) \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	FLOW_VARS=$(call flow_work,hre_top)/orfs/objects/asap7/hre_top/base/vars.tcl \
	openroad -no_init -no_splash -exit -threads $(call flow_threads,hre_top) \
	-log $(TOP_SLEW)/logs/$(1).log $(TOP_SLEW)/logs/$(1).tcl
$(TOP_SLEW)/sized.odb: $(FLOW_BUILD)/hre_top/held.odb $(subst %,hre_top,$(BACKEND_STAGE)) \
    flow/scripts/route.tcl flow/scripts/slew_eco.tcl flow/hre_top/route.tcl
	mkdir -p $(TOP_SLEW)/reports $(TOP_SLEW)/logs
	cp $(FLOW_BUILD)/hre_top/held.odb $(TOP_SLEW)/routed.odb
	cp $(FLOW_BUILD)/hre_top/reports/held.spef $(TOP_SLEW)/reports/routed.spef
	$(call top_slew_stage,slew_eco,global)
	$(call top_slew_stage,slew_eco_detail,detail)
$(FLOW_BUILD)/hre_top/final.odb $(FLOW_BUILD)/hre_top/final.gds $(FLOW_BUILD)/hre_top/final.def $(FLOW_BUILD)/hre_top/final.v: $(TOP_SLEW)/sized.odb $(FLOW_FINISH)
	export FINISH_INPUT=slew_eco/sized.odb; $(call flow_stage,hre_top,finish)

# The redirect's slew ECO on its routed database: drivers of nets over
# their slew limit on the extracted wires are sized up and their nets
# routed again, then the finishing stage runs from the result
$(FLOW_BUILD)/hre_redirect/sized.odb: $(FLOW_BUILD)/hre_redirect/routed.odb $(subst %,hre_redirect,$(BACKEND_STAGE)) \
    flow/scripts/route.tcl flow/scripts/slew_eco.tcl flow/hre_redirect/route.tcl
	export ECO_STEP=global; $(call flow_stage,hre_redirect,slew_eco,slew_eco)
	export ECO_STEP=detail; $(call flow_stage,hre_redirect,slew_eco,slew_eco_detail)
$(FLOW_BUILD)/hre_redirect/final.odb $(FLOW_BUILD)/hre_redirect/final.gds $(FLOW_BUILD)/hre_redirect/final.def $(FLOW_BUILD)/hre_redirect/final.v: $(FLOW_BUILD)/hre_redirect/sized.odb $(FLOW_FINISH)
	export FINISH_INPUT=sized.odb; $(call flow_stage,hre_redirect,finish)

.PRECIOUS: $(FLOW_BUILD)/%/placed.odb $(FLOW_BUILD)/%/cts.odb $(FLOW_BUILD)/%/grt.odb $(FLOW_BUILD)/%/routed.odb $(FLOW_BUILD)/hre_top/held.odb $(FLOW_BUILD)/hre_redirect/sized.odb $(TOP_SLEW)/sized.odb

# Sign-off of every level of both revisions, then the
# project's own checks and the hand-off views. Each sign-off run starts as
# soon as its database is built (make -j runs it beside the rest of the
# flow) and writes its exit status to a verdict file; the top's waits for
# the partitions' runs, whose verdicts its levels check reads. Every step
# runs, and the target fails at the end if any did.
SIGNOFF_JOBS ?= 6
SIGNOFF_BRANCHES ?= 3
SIGNOFF_FLAGS ?= --record
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT ?= build/checks
SIGNOFF_CORNERS := SS TT FF
SIGNOFF_RUNS := $(FLOW_LEVELS) hre_slice_eco hre_top_eco
ECO_BUILD ?= build/eco

.PHONY: signoff signoff-verdicts signoff-levels checks checks-clock checks-timing checks-util checks-slvt checks-scan checks-xprop checks-cases handoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_BRANCHES) signoff-verdicts || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$(cat $(SIGNOFF_OUT)/$$run.verdict 2>/dev/null); \
	  echo "$$run: $$(grep -h '^SIGNOFF' $(SIGNOFF_OUT)/$$run.log 2>/dev/null | tail -1) (exit $${verdict:-none})"; \
	  test "$$verdict" = 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-verdicts: power-sources $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_OUT)/$(run).verdict)

# One level's sign-off run; its verdict file holds the exit status
signoff_run = mkdir -p $(SIGNOFF_OUT) && \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) $(2) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1).verdict; \
	grep -h '^SIGNOFF' $(SIGNOFF_OUT)/$(1).log | tail -1

$(SIGNOFF_OUT)/hre_slice.verdict: $(FLOW_BUILD)/hre_slice/final.gds signoff/hre_slice.toml
	$(call signoff_run,hre_slice)
$(SIGNOFF_OUT)/hre_redirect.verdict: $(FLOW_BUILD)/hre_redirect/final.gds signoff/hre_redirect.toml
	$(call signoff_run,hre_redirect)
$(SIGNOFF_OUT)/hre_top.verdict: $(FLOW_BUILD)/hre_top/final.gds signoff/hre_top.toml signoff/hre_top.power.toml \
	$(SIGNOFF_OUT)/hre_slice.verdict $(SIGNOFF_OUT)/hre_redirect.verdict
	$(call signoff_run,hre_top)
$(SIGNOFF_OUT)/hre_slice_eco.verdict: $(ECO_BUILD)/final.gds $(ECO_BUILD)/hre_slice.json signoff/hre_slice_eco.toml
	$(call signoff_run,hre_slice_eco,-D eco=$(ECO_BUILD))

# Release: every configuration of both revisions again with the release
# bars (goals, the figures within 2% of the run record that make signoff
# wrote, nothing open), on the databases that make signoff built. Each run
# goes into <run>.release beside its run of record, whose report the
# later levels' checks still read; every run goes ahead, and the target
# fails at the end if any did.
RELEASE_BRANCHES ?= 3
SIGNOFF_VARS_hre_slice_eco = -D eco=$(ECO_BUILD)
SIGNOFF_VARS_hre_top_eco = -D eco=$(ECO_BUILD) -D signoff=$(SIGNOFF_OUT)

.PHONY: release release-verdicts
release:
	status=0; \
	$(MAKE) --no-print-directory -k -j$(RELEASE_BRANCHES) release-verdicts || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$(cat $(SIGNOFF_OUT)/$$run.release.verdict 2>/dev/null); \
	  echo "$$run --release: $$(grep -h '^SIGNOFF' $(SIGNOFF_OUT)/$$run.release.log 2>/dev/null | tail -1) (exit $${verdict:-none})"; \
	  test "$$verdict" = 0 || status=1; \
	done; \
	exit $$status

release-verdicts: $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_OUT)/$(run).release.verdict)

$(SIGNOFF_OUT)/%.release.verdict: $(SIGNOFF_OUT)/%.verdict
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) $(SIGNOFF_VARS_$*) --release \
	  --out $(SIGNOFF_OUT)/$*.release > $(SIGNOFF_OUT)/$*.release.log 2>&1; echo $$? > $@; \
	grep -h '^SIGNOFF' $(SIGNOFF_OUT)/$*.release.log | tail -1

# Every level's run again, one after another
signoff-levels:
	status=0; \
	for level in $(FLOW_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status

checks:
	status=0; \
	for check in checks-clock checks-timing checks-util checks-slvt checks-scan checks-xprop checks-cases; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Flat core_clk insertion and skew over the three levels, from sign-off's
# final netlists and extracted parasitics, at every corner
CLOCK_NETLISTS = $(foreach level,$(FLOW_LEVELS),$(SIGNOFF_OUT)/$(level)/layout/final.v)
CLOCK_SPEFS = - $(SIGNOFF_OUT)/hre_top/parasitics/$(corner).spef \
	$(foreach index,0 1 2 3,u_slice$(index) $(SIGNOFF_OUT)/hre_slice/parasitics/$(corner).spef) \
	u_redirect $(SIGNOFF_OUT)/hre_redirect/parasitics/$(corner).spef
checks-clock:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	$(foreach corner,$(SIGNOFF_CORNERS),CLOCK_CORNER=$(corner) CLOCK_TOP=hre_top \
	  CLOCK_NETLISTS="$(CLOCK_NETLISTS)" CLOCK_SPEFS="$(CLOCK_SPEFS)" CLOCK_REPORT=$(CHECKS_OUT)/clock_$(corner).txt \
	  sta -no_init -no_splash -exit scripts/checks/clock_flat.tcl > $(CHECKS_OUT)/clock_$(corner).log 2>&1 || status=1; \
	  grep '^clock_flat' $(CHECKS_OUT)/clock_$(corner).log || tail -3 $(CHECKS_OUT)/clock_$(corner).log;) \
	exit $$status

# Flat setup and hold over the three levels, from the same netlists and
# parasitics as checks-clock, at the slow and fast corners
TIMING_CORNERS := SS FF
checks-timing:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	$(foreach corner,$(TIMING_CORNERS),TIMING_CORNER=$(corner) TIMING_TOP=hre_top \
	  TIMING_NETLISTS="$(CLOCK_NETLISTS)" TIMING_SPEFS="$(CLOCK_SPEFS)" TIMING_SDC=constraints/hre_top_func.sdc \
	  TIMING_REPORT=$(CHECKS_OUT)/timing_$(corner).txt \
	  sta -no_init -no_splash -exit scripts/checks/timing_flat.tcl > $(CHECKS_OUT)/timing_$(corner).log 2>&1 || status=1; \
	  grep '^timing_flat\|^note:' $(CHECKS_OUT)/timing_$(corner).log || tail -3 $(CHECKS_OUT)/timing_$(corner).log;) \
	exit $$status

# Utilization of each final database, and the grant logic's density
checks-util:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	for level in $(FLOW_LEVELS); do \
	  UTIL_DB=$(FLOW_BUILD)/$$level/final.odb UTIL_LEVEL=$$level UTIL_REPORT=$(CHECKS_OUT)/utilization_$$level.txt \
	    openroad -no_init -no_splash -exit scripts/checks/utilization.tcl > $(CHECKS_OUT)/utilization_$$level.log 2>&1 || status=1; \
	  grep '^utilization' $(CHECKS_OUT)/utilization_$$level.log || tail -3 $(CHECKS_OUT)/utilization_$$level.log; \
	done; \
	exit $$status

# SLVT share of each level's own cells
checks-slvt:
	status=0; \
	for level in $(FLOW_LEVELS); do \
	  python3 scripts/checks/slvt_share.py $$level $(FLOW_BUILD)/$$level/final.v || status=1; \
	done; \
	exit $$status

# Scan shift through every chain of every level, on the final netlists
SCAN_CHAINS_hre_slice = $(FLOW_BUILD)/hre_slice/reports/scan_chains.txt
SCAN_CHAINS_hre_redirect = $(FLOW_BUILD)/hre_redirect/reports/scan_chains.txt
SCAN_CHAINS_hre_top = $(FLOW_BUILD)/hre_slice/reports/scan_chains.txt@0,4,8,12 \
	$(FLOW_BUILD)/hre_redirect/reports/scan_chains.txt@16 $(FLOW_BUILD)/hre_top/reports/scan_chains.txt
SCAN_NETLISTS_hre_slice = $(FLOW_BUILD)/hre_slice/final.v
SCAN_NETLISTS_hre_redirect = $(FLOW_BUILD)/hre_redirect/final.v
SCAN_NETLISTS_hre_top = $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final.v)
checks-scan:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	$(foreach level,$(FLOW_LEVELS),python3 scripts/checks/scan_shift.py --top $(level) \
	  --netlists $(SCAN_NETLISTS_$(level)) --chains $(SCAN_CHAINS_$(level)) \
	  --work $(CHECKS_OUT)/scan_$(level) > $(CHECKS_OUT)/scan_$(level).log 2>&1 || status=1; \
	  tail -1 $(CHECKS_OUT)/scan_$(level).log;) \
	exit $$status

# Four-state simulation from reset of every level, on the final netlists
checks-xprop:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	$(foreach level,$(FLOW_LEVELS),python3 scripts/checks/xprop_sim.py --top $(level) \
	  --netlists $(SCAN_NETLISTS_$(level)) --work $(CHECKS_OUT)/xprop_$(level) \
	  > $(CHECKS_OUT)/xprop_$(level).log 2>&1 || status=1; \
	  tail -1 $(CHECKS_OUT)/xprop_$(level).log;) \
	exit $$status

# Each own check must fail on its bad input
checks-cases:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	TIMING_CORNER=SS TIMING_TOP=timing_case TIMING_NETLISTS=tests/cases/checks/timing_tight/netlist.v \
	  TIMING_SPEFS= TIMING_ALLOW_NO_SPEF=1 TIMING_SDC=tests/cases/checks/timing_tight/tight.sdc \
	  TIMING_REPORT=$(CHECKS_OUT)/timing_case.txt scripts/checks/expect_fail.sh 'timing_flat SS: FAIL, setup WNS -' \
	  sta -no_init -no_splash -exit scripts/checks/timing_flat.tcl || status=1; \
	$(foreach corner,SS FF,TIMING_CORNER=$(corner) TIMING_TOP=timing_case TIMING_NETLISTS=tests/cases/checks/timing_tight/netlist.v \
	  TIMING_SPEFS= TIMING_ALLOW_NO_SPEF=1 TIMING_SDC=tests/cases/checks/timing_tight/relaxed.sdc \
	  TIMING_REPORT=$(CHECKS_OUT)/timing_case_$(corner).txt sta -no_init -no_splash -exit scripts/checks/timing_flat.tcl \
	  > $(CHECKS_OUT)/timing_case_$(corner).log 2>&1 || status=1; \
	  grep '^timing_flat' $(CHECKS_OUT)/timing_case_$(corner).log;) \
	scripts/checks/expect_fail.sh 'slvt_share case: FAIL, [0-9.]*% SLVT' \
	  python3 scripts/checks/slvt_share.py case tests/cases/checks/slvt_heavy.v || status=1; \
	scripts/checks/expect_fail.sh 'scan_shift scan_case: FAIL, [0-9]* chains' \
	  python3 scripts/checks/scan_shift.py --top scan_case --netlists tests/cases/checks/scan_broken/netlist.v \
	  --chains tests/cases/checks/scan_broken/scan_chains.txt --work $(CHECKS_OUT)/scan_case || status=1; \
	UTIL_DB=$(FLOW_BUILD)/hre_slice/final.odb UTIL_LEVEL=hre_slice UTIL_REPORT=$(CHECKS_OUT)/utilization_case.txt \
	  UTIL_CASE=tests/cases/checks/grant_crowded.tcl scripts/checks/expect_fail.sh 'grant region .* FAIL' \
	  openroad -no_init -no_splash -exit scripts/checks/utilization.tcl || status=1; \
	scripts/checks/expect_fail.sh 'xprop_sim xprop_case: FAIL, [0-9]* of [0-9]* control outputs unknown' \
	  python3 scripts/checks/xprop_sim.py --top xprop_case --netlists tests/cases/checks/xprop_case/netlist.v \
	  --work $(CHECKS_OUT)/xprop_case || status=1; \
	python3 scripts/checks/xprop_sim.py --top xprop_case --netlists tests/cases/checks/xprop_case/netlist_reset.v \
	  --work $(CHECKS_OUT)/xprop_case_reset || status=1; \
	CLOCK_CORNER=SS CLOCK_TOP=clock_case CLOCK_NETLISTS=tests/cases/checks/clock_skewed/netlist.v \
	  CLOCK_SPEFS= CLOCK_REPORT=$(CHECKS_OUT)/clock_case.txt scripts/checks/expect_fail.sh 'clock_flat SS: FAIL, insertion' \
	  sta -no_init -no_splash -exit scripts/checks/clock_flat.tcl || status=1; \
	exit $$status

# The top's power sources for sign-off, from its grid. The committed file
# must match what the grid gives.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/hre_top/pdn.odb scripts/power/bump_sources.tcl
	mkdir -p $(CHECKS_OUT)
	SOURCES_DB=$< SOURCES_OUT=$(CHECKS_OUT)/hre_top.power.toml \
	  openroad -no_init -no_splash -exit scripts/power/bump_sources.tcl
	diff -u signoff/hre_top.power.toml $(CHECKS_OUT)/hre_top.power.toml

# Hand-off views of every level of both revisions (the ECO revision's
# under eco/): GDS, abstract LEF, Liberty at each corner,
# the final netlist and parasitics that sign-off wrote, and the constraints
HANDOFF_OUT ?= build/handoff
handoff: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/abstract/$(level).lef)
	set -e; \
	for level in $(FLOW_LEVELS); do \
	  out=$(HANDOFF_OUT)/$$level; mkdir -p $$out; \
	  cp $(FLOW_BUILD)/$$level/final.gds $$out/$$level.gds; \
	  cp $(FLOW_BUILD)/$$level/abstract/$$level.lef $(FLOW_BUILD)/$$level/abstract/$${level}_*.lib $$out/; \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $$out/$$level.v; \
	  for corner in $(SIGNOFF_CORNERS); do cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $$out/$${level}_$$corner.spef; done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/hre_common.sdc $$out/; \
	done
	$(MAKE) --no-print-directory eco-handoff

# The top's own abstract, for the chip
$(eval $(call flow_abstract_rule,hre_top))

# The top's mesh port paths lane by lane at one stage of its build
# (EGRESS_STAGE=placed, cts, grt, routed or held; flow/scripts/egress_report.tcl).
# It reads the stage's database and builds nothing.
EGRESS_STAGE ?= grt
.PHONY: egress-report
egress-report:
	test -f $(FLOW_BUILD)/hre_top/$(EGRESS_STAGE).odb || { echo "no $(EGRESS_STAGE) database of hre_top"; exit 1; }
	export EGRESS_STAGE=$(EGRESS_STAGE); $(call flow_stage,hre_top,egress_report,egress_report_$(EGRESS_STAGE))
	cat $(FLOW_BUILD)/hre_top/reports/egress_$(EGRESS_STAGE).rpt
