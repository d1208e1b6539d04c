# Physical flow through placement: ORFS synthesis, then our own Tcl stages

FLOW_LEVELS := hre_slice hre_redirect hre_top
FLOW_PARTITIONS := hre_slice hre_redirect
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
# Threads of a level's own stages: NUM_CORES unless FLOW_THREADS_<level>
# is set. The redirect's detailed routing is the longest step of make
# signoff and runs beside the slice's flow and the ECO stage (four
# threads), so the redirect takes 10; each run's count is fixed, so that
# it repeats.
FLOW_THREADS_hre_redirect ?= 10
flow_threads = $(or $(FLOW_THREADS_$(1)),$(NUM_CORES))

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so it is given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_work = $(abspath $(FLOW_BUILD)/$(1))
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(call flow_work,$(1))/orfs \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(NUM_CORES) \
	"DONT_USE_CELLS=$(FLOW_DONT_USE)"
flow_results = $(call flow_work,$(1))/orfs/results/asap7/$(1)/base
flow_reports = $(call flow_work,$(1))/orfs/reports/asap7/$(1)/base

# Every own stage runs in a fresh openroad with the level's resolved ORFS
# variables (vars.tcl) and writes one database. OpenROAD reads its main
# script as it goes, so the stage runs a copy, and an edit to the script
# can't break a run in progress.
flow_stage = cd $(CURDIR) && mkdir -p $(call flow_work,$(1))/logs && \
	cp flow/scripts/$(2).tcl $(call flow_work,$(1))/logs/$(or $(3),$(2)).tcl && \
	FLOW_LEVEL=$(1) FLOW_WORK=$(call flow_work,$(1)) FLOW_DIR=$(abspath flow) \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	FLOW_VARS=$(call flow_work,$(1))/orfs/objects/asap7/$(1)/base/vars.tcl \
	openroad -no_init -no_splash -exit -threads $(call flow_threads,$(1)) \
	-log $(call flow_work,$(1))/logs/$(or $(3),$(2)).log $(call flow_work,$(1))/logs/$(or $(3),$(2)).tcl

# A level's synthesis inputs: the RTL that its design description lists,
# so that a change in one level's RTL, or in the bench runs that the
# description also lists, leaves the others alone
.SECONDEXPANSION:
FLOW_JSON_hre_top := design.json
FLOW_JSON_hre_slice := designs/hre_slice.json
FLOW_JSON_hre_redirect := designs/hre_redirect.json
flow_json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(FLOW_LEVELS),$(eval FLOW_RTL_$(level) := $(call flow_json_files,$(FLOW_JSON_$(level))) $(wildcard rtl/*.vh)))
FLOW_OPEN = flow/scripts/open.tcl constraints/hre_common.sdc

.PHONY: flow-synth flow-place flow-abstract flow-ci flow-checks
.PHONY: $(foreach level,$(FLOW_LEVELS),flow-synth-$(level) flow-place-$(level))

flow-synth: $(foreach level,$(FLOW_LEVELS),flow-synth-$(level))
flow-place: $(foreach level,$(FLOW_LEVELS),flow-place-$(level))
flow-abstract: $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/abstract/$(level).lef)

$(foreach level,$(FLOW_LEVELS),$(eval flow-synth-$(level): $(FLOW_BUILD)/$(level)/synth.v))
$(foreach level,$(FLOW_LEVELS),$(eval flow-place-$(level): $(FLOW_BUILD)/$(level)/placed.odb))

# Synthesis (ORFS)
$(FLOW_BUILD)/%/synth.v: flow/%/config.mk flow/common.mk $$(FLOW_RTL_$$*)
	mkdir -p $(call flow_work,$*)/logs $(call flow_work,$*)/reports
	$(call flow_orfs,$*) clean_synth vars
	$(call flow_orfs,$*) $(call flow_results,$*)/1_2_yosys.v
	cp $(call flow_results,$*)/1_2_yosys.v $@
	cp $(call flow_reports,$*)/synth_stat.txt $(call flow_work,$*)/reports/synth_stat.txt
	python3 scripts/flow_checks/cell_count.py $(call flow_work,$*)/reports/synth_stat.txt

# Floorplan, power grid, global and detailed placement (own stages)
$(FLOW_BUILD)/%/floorplan.odb: $(FLOW_BUILD)/%/synth.v $(FLOW_OPEN) flow/scripts/floorplan.tcl flow/%/floorplan.tcl flow/%/pins.tcl constraints/%_func.sdc
	$(call flow_orfs,$*) vars
	$(call flow_stage,$*,floorplan)

$(FLOW_BUILD)/%/pdn.odb: $(FLOW_BUILD)/%/floorplan.odb flow/scripts/pdn.tcl flow/scripts/pdn_partition.tcl $$(wildcard flow/$$*/pdn.tcl)
	$(call flow_stage,$*,pdn)

$(FLOW_BUILD)/%/global.odb: $(FLOW_BUILD)/%/pdn.odb $(FLOW_OPEN) constraints/%_func.sdc flow/scripts/global_place.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/%/place.tcl
	$(call flow_stage,$*,global_place)

$(FLOW_BUILD)/%/placed.odb: $(FLOW_BUILD)/%/global.odb $(FLOW_OPEN) constraints/%_func.sdc flow/scripts/detail_place.tcl flow/scripts/report_timing.tcl
	$(call flow_stage,$*,detail_place)

# The redirect places the pins of slices 1 and 2 under the slice's own
$(FLOW_BUILD)/hre_slice/pins.txt: $(FLOW_BUILD)/hre_slice/placed.odb flow/scripts/pin_positions.tcl
	PINS_DB=$< PINS_OUT=$@ openroad -no_init -no_splash -exit flow/scripts/pin_positions.tcl
$(FLOW_BUILD)/hre_redirect/floorplan.odb: $(FLOW_BUILD)/hre_slice/pins.txt flow/hre_top/outline.tcl
$(FLOW_BUILD)/hre_redirect/global.odb: $(FLOW_BUILD)/hre_slice/pins.txt flow/hre_top/outline.tcl
$(FLOW_BUILD)/hre_top/floorplan.odb: flow/hre_top/outline.tcl

# The top places the partitions from their abstracts
$(FLOW_BUILD)/hre_top/floorplan.odb: $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/abstract/$(level).lef)

# Partition abstracts: LEF and one Liberty per corner, each corner in a session of its own.
# They come from the routed database; ABSTRACT_STAGE=placed gives early ones
# from the placement, for floorplan work at the top.
ABSTRACT_STAGE ?= final
define flow_abstract_rule
$(FLOW_BUILD)/$(1)/abstract/$(1).lef: $(FLOW_BUILD)/$(1)/$(ABSTRACT_STAGE).odb flow/scripts/abstract.tcl constraints/$(1)_func.sdc
	mkdir -p $$(dir $$@)
	for corner in slow typical fast; do \
	  export FLOW_CORNER=$$$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE); \
	  $$(call flow_stage,$(1),abstract,abstract_$$$$corner) || exit 1; \
	done
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_abstract_rule,$(level))))

# Each stage's database is kept for the next and for inspection
.PRECIOUS: $(FLOW_BUILD)/%/synth.v $(FLOW_BUILD)/%/floorplan.odb $(FLOW_BUILD)/%/pdn.odb $(FLOW_BUILD)/%/global.odb

# Checks of a placed database against the floorplan targets
flow_check = cd $(CURDIR) && CHECK_DB=$(call flow_work,$(1))/$(2) CHECK_LEVEL=$(1) \
	CHECK_VARS=$(call flow_work,$(1))/orfs/objects/asap7/$(1)/base/vars.tcl CHECK_CASE=$(3) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/flow_checks/check_placed.tcl

# CI: hre_slice through placement, whose stages stop on a constraint that
# matches nothing or an unconstrained endpoint; then the checks, which fail
# on an illegal macro, an open supply and any target missed, and the cases
# that show each check failing. Detailed placement takes under a minute
# after global placement and makes the halo check exact.
flow-ci: $(FLOW_BUILD)/hre_slice/placed.odb
	$(call flow_check,hre_slice,placed.odb)
	scripts/flow_checks/run_cases.sh $(FLOW_BUILD)/hre_slice/placed.odb

flow-checks: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/placed.odb)
	$(foreach level,$(FLOW_LEVELS),$(call flow_check,$(level),placed.odb) &&) true

# Clock tree, routing and finishing
include flow/backend.mk
