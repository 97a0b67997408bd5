# Malkoha-PDA implementation flow, ORFS stages run from the repository

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES := 4
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-tile
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# A stage reruns when the hash of its inputs changes, not on file dates.
# inputs.sha256 is rewritten only when its content differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# The lines of one labelled section of an ORFS config, for a stage's hash.
config_section = $(shell awk -v want='$(2)' '/^\# [a-z ]+$$/{section=substr($$0,3)} section==want' $(1) | sha256sum | cut -c1-16)

# ------------------------------------------------------------------------------
# pda_tile
TILE_FLOW := $(ROOT)/flow/pda_tile
TILE_CONFIG := $(TILE_FLOW)/config.mk
TILE_BUILD ?= $(ROOT)/build/pda_tile
TILE_FILELIST ?= $(ROOT)/rtl/tile/files.f
TILE_RTL = $(TILE_FILELIST) $(foreach file,$(shell sed -e 's://.*::' -e '/^[[:space:]]*[-+]/d' $(TILE_FILELIST)),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))
TILE_SDC := $(ROOT)/constraints/pda_tile.sdc
# The grades' periods, which the SDC reads
TILE_SDC_DEPS := $(TILE_SDC) $(ROOT)/constraints/pda_grades.tcl
TILE_MODES := func func_1g1 shift
TILE_LIB := $(wildcard $(ROOT)/flow/lib/*.tcl) $(TILE_FLOW)/setup.tcl

# The platform overwrites DONT_USE_CELLS, so the list is given here in full.
# DFFHQx4 has no scan twin. SDFH stays usable so that repair may size scan flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

orfs_tile = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  TILE_FILELIST=$(TILE_FILELIST) WORK_HOME=$(TILE_BUILD) OBJECTS_DIR=$(TILE_BUILD)/objects \
  RESULTS_DIR=$(TILE_BUILD)/$(1) LOG_DIR=$(TILE_BUILD)/$(1)/logs REPORTS_DIR=$(TILE_BUILD)/$(1)/reports \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)' -j1

# Empties a stage folder but its hash, and seeds it with the previous stage's results.
define stage_start
	find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	$(if $(1),cp $(1) $(@D)/)
endef

define stage_end
	cp $(@D)/inputs.sha256 $@
endef

.PHONY: synth-tile floorplan-tile place-tile cts-tile abstract-tile route-tile final-tile clean-tile
synth-tile: $(TILE_BUILD)/synth/stage.done
floorplan-tile: $(TILE_BUILD)/floorplan/stage.done
place-tile: $(TILE_BUILD)/place/stage.done
cts-tile: $(TILE_BUILD)/cts/stage.done
abstract-tile: $(TILE_BUILD)/abstract/stage.done
route-tile: $(TILE_BUILD)/route/stage.done
final-tile: $(TILE_BUILD)/final/stage.done

$(TILE_BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(TILE_RTL) $(TILE_SDC_DEPS) $(TILE_FLOW)/synth.tcl,$(call config_section,$(TILE_CONFIG),design) \
	  $(call config_section,$(TILE_CONFIG),libraries and corners) \
	  $(call config_section,$(TILE_CONFIG),synthesis) '$(TILE_DONT_USE)')

$(TILE_BUILD)/synth/stage.done: $(TILE_BUILD)/synth/inputs.sha256
	$(call stage_start)
	$(call orfs_tile,synth) do-yosys-canonicalize do-yosys do-1_synth
	cp $(@D)/1_2_yosys.v $(@D)/pda_tile.v
	$(ROOT)/scripts/check_regfile_share $(@D)/pda_tile.v | tee $(@D)/regfile_share.txt
	$(call stage_end)

$(TILE_BUILD)/floorplan/inputs.sha256: $(TILE_BUILD)/synth/stage.done FORCE
	$(call hash_inputs,$< $(TILE_SDC_DEPS) $(TILE_LIB) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl \
	  $(TILE_FLOW)/pdn.tcl,$(call config_section,$(TILE_CONFIG),floorplan))

$(TILE_BUILD)/floorplan/stage.done: $(TILE_BUILD)/floorplan/inputs.sha256
	$(call stage_start,$(TILE_BUILD)/synth/1_synth.odb $(TILE_BUILD)/synth/1_synth.sdc)
	$(call orfs_tile,floorplan) do-floorplan
	$(ROOT)/scripts/check_utilization --target 54 --tolerance 1 $(@D)/2_floorplan.odb | tee $(@D)/utilization.txt
	$(call stage_end)

$(TILE_BUILD)/place/inputs.sha256: $(TILE_BUILD)/floorplan/stage.done FORCE
	$(call hash_inputs,$< $(TILE_SDC_DEPS) $(TILE_LIB) $(TILE_FLOW)/place.tcl $(TILE_FLOW)/connect.tcl \
	  $(TILE_FLOW)/check.tcl $(TILE_FLOW)/report.tcl $(TILE_FLOW)/floorplan_rules.toml \
	  $(addprefix $(ROOT)/scripts/,check_floorplan check_slvt pdlib.py odb_facts.tcl) \
	  $(foreach mode,$(TILE_MODES),$(ROOT)/constraints/pda_tile.$(mode).sdc),\
	  $(call config_section,$(TILE_CONFIG),placement))

$(TILE_BUILD)/place/stage.done: $(TILE_BUILD)/place/inputs.sha256
	$(call stage_start,$(TILE_BUILD)/floorplan/2_floorplan.odb $(TILE_BUILD)/floorplan/2_floorplan.sdc)
	$(call orfs_tile,place) do-place do-3_6_place_repair_timing
	cp $(@D)/3_6_place_repair_timing.odb $(@D)/pda_tile.odb
	cp $(@D)/3_place.sdc $(@D)/pda_tile.sdc
	pids=; for sdc in $(TILE_SDC) $(foreach mode,$(TILE_MODES),$(ROOT)/constraints/pda_tile.$(mode).sdc); do \
	  $(call orfs_tile,place) run RUN_SCRIPT=$(TILE_FLOW)/check.tcl CHECK_SDC=$$sdc \
	    RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) > $(@D)/logs/check_$$(basename $$sdc .sdc).out 2>&1 & pids="$$pids $$!"; \
	done; \
	for mode in $(TILE_MODES); do \
	  $(call orfs_tile,place) run RUN_SCRIPT=$(TILE_FLOW)/report.tcl \
	    REPORT_SDC=$(ROOT)/constraints/pda_tile.$$mode.sdc RUN_LOG_NAME_STEM=timing_$$mode > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(@D)/logs/check_*.out; test $$failed = 0
	for mode in $(TILE_MODES); do \
	  grep -v 'STA-1[12]1[12]' $(@D)/logs/timing_$$mode.log > $(@D)/timing_$$mode.txt; \
	done
	$(ROOT)/scripts/check_floorplan $(TILE_FLOW)/floorplan_rules.toml $(@D)/pda_tile.odb | tee $(@D)/floorplan.txt
	$(ROOT)/scripts/check_slvt tile=$(@D)/pda_tile.odb | tee $(@D)/slvt.txt
	$(call stage_end)

$(TILE_BUILD)/cts/inputs.sha256: $(TILE_BUILD)/place/stage.done FORCE
	$(call hash_inputs,$< $(TILE_SDC_DEPS) $(TILE_LIB) $(TILE_FLOW)/clock.tcl,\
	  $(call config_section,$(TILE_CONFIG),clock tree))

$(TILE_BUILD)/cts/stage.done: $(TILE_BUILD)/cts/inputs.sha256
	$(call stage_start)
	cp $(TILE_BUILD)/place/pda_tile.odb $(@D)/3_place.odb
	cp $(TILE_BUILD)/place/pda_tile.sdc $(@D)/3_place.sdc
	$(call orfs_tile,cts) do-cts
	$(call stage_end)

# Timing views and abstract of the routed tile for the top, one corner a session:
# with several loaded, the fast view would get the slow corner's clock-to-output.
# The typical corner takes the platform's TT files, named for ORFS to expand.
TILE_VIEW_CORNERS := slow typical fast

$(TILE_BUILD)/abstract/inputs.sha256: $(TILE_BUILD)/final/stage.done FORCE
	$(call hash_inputs,$< $(TILE_SDC_DEPS) $(TILE_LIB) $(TILE_FLOW)/abstract.tcl $(TILE_FLOW)/abstract_lef.py,$(TILE_VIEW_CORNERS))

$(TILE_BUILD)/abstract/stage.done: $(TILE_BUILD)/abstract/inputs.sha256
	$(call stage_start)
	cp $(TILE_BUILD)/final/pda_tile.odb $(TILE_BUILD)/final/pda_tile.spef $(TILE_BUILD)/final/pda_tile.v $(@D)/
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(call orfs_tile,abstract) run RUN_SCRIPT=$(TILE_FLOW)/abstract.tcl CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' RUN_LOG_NAME_STEM=abstract_$$corner > /dev/null; \
	  test -s $(@D)/pda_tile_$$corner.lib; \
	done
	test -s $(@D)/pda_tile.lef
	$(TILE_FLOW)/abstract_lef.py $(TILE_BUILD)/final/6_final.def $(@D)/pda_tile.lef
	$(call stage_end)

$(TILE_BUILD)/route/inputs.sha256: $(TILE_BUILD)/cts/stage.done FORCE
	$(call hash_inputs,$< $(TILE_LIB),$(call config_section,$(TILE_CONFIG),routing))

$(TILE_BUILD)/route/stage.done: $(TILE_BUILD)/route/inputs.sha256
	$(call stage_start,$(TILE_BUILD)/cts/4_cts.odb $(TILE_BUILD)/cts/4_cts.sdc)
	$(call orfs_tile,route) do-route
	$(call stage_end)

$(TILE_BUILD)/final/inputs.sha256: $(TILE_BUILD)/route/stage.done FORCE
	$(call hash_inputs,$< $(TILE_LIB) $(TILE_FLOW)/eco.tcl,$(call config_section,$(TILE_CONFIG),finishing))

$(TILE_BUILD)/final/stage.done: $(TILE_BUILD)/final/inputs.sha256
	$(call stage_start,$(TILE_BUILD)/route/5_route.odb $(TILE_BUILD)/route/5_route.sdc)
	$(call orfs_tile,final) do-finish
	$(call orfs_tile,final) run RUN_SCRIPT=$(TILE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco > /dev/null
	grep -q FLW-0940 $(@D)/logs/6_eco.log
	$(call orfs_tile,final) do-gds
	cp $(@D)/6_final.odb $(@D)/pda_tile.odb
	cp $(@D)/6_final.gds $(@D)/pda_tile.gds
	cp $(@D)/6_final.v $(@D)/pda_tile.v
	cp $(@D)/6_final.spef $(@D)/pda_tile.spef
	$(call stage_end)

# Pictures for the run records, from the routed tile's DEF
TILE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: pictures-tile
pictures-tile: $(TILE_BUILD)/final/stage.done
	for kind in route clock; do \
	  klayout -b -r $(TILE_FLOW)/picture.py -rd def_file=$(TILE_BUILD)/final/6_final.def -rd lefs="$(TILE_LEFS)" \
	    -rd png=$(ROOT)/runs/pictures/pda_tile_$$kind.png -rd kind=$$kind; \
	done

# Constraints and taps of the placed tile, before the tree is built
# Both speed grades judge the same layout: GRADE= for 1.0 GHz, GRADE=_1g1 for 1.1 GHz.
GRADE ?=

.PHONY: early-tile
early-tile: $(TILE_BUILD)/place/stage.done
	cd $(ROOT) && signoff run signoff/pda_tile$(GRADE).toml --early $(TILE_BUILD)/place/pda_tile.odb \
	  --out build/signoff_early/pda_tile$(GRADE) -j $(NUM_CORES)

# Each check must fail on its bad input.
expect_failure = if $(2) > $(TILE_BUILD)/checks/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; exit 1; \
	else grep -h -m 3 'FAIL\|ERROR' $(TILE_BUILD)/checks/$(1).log; echo "$(1): failed on its bad input, as it should"; fi

tile_check = $(call orfs_tile,place) run RUN_SCRIPT=$(TILE_FLOW)/check.tcl LOG_DIR=$(TILE_BUILD)/checks

.PHONY: test-checks
test-checks: $(TILE_BUILD)/place/stage.done
	mkdir -p $(TILE_BUILD)/checks
	$(call expect_failure,regfile_share,$(ROOT)/scripts/check_regfile_share $(ROOT)/tests/cases/flow_regfile_heavy.v)
	$(call expect_failure,slvt,$(ROOT)/scripts/check_slvt heavy=$(ROOT)/tests/cases/flow_slvt_heavy.v)
	$(call expect_failure,utilization,$(ROOT)/scripts/check_utilization --target 40 $(TILE_BUILD)/place/pda_tile.odb)
	$(call expect_failure,floorplan,$(ROOT)/scripts/check_floorplan $(ROOT)/tests/cases/flow_floorplan_west.toml \
	  $(TILE_BUILD)/place/pda_tile.odb)
	$(call expect_failure,unmatched,$(tile_check) CHECK_SDC=$(ROOT)/tests/cases/flow_unmatched.sdc RUN_LOG_NAME_STEM=unmatched)
	$(call expect_failure,unconstrained,$(tile_check) CHECK_SDC=$(ROOT)/tests/cases/flow_unconstrained.sdc \
	  RUN_LOG_NAME_STEM=unconstrained)
	$(call expect_failure,abstract_lef,$(TILE_FLOW)/abstract_lef.py $(ROOT)/tests/cases/flow_tile_m6.def /dev/null)
	GOOD_ODB=$(TILE_BUILD)/place/pda_tile.odb BAD_ODB=$(TILE_BUILD)/checks/regfile_heavy.odb \
	  openroad -no_init -no_splash -exit $(ROOT)/tests/cases/flow_regfile_heavy_odb.tcl > /dev/null
	$(call expect_failure,regfile_share_odb,$(ROOT)/scripts/check_regfile_share --odb $(TILE_BUILD)/checks/regfile_heavy.odb)
	$(call expect_failure,flat_timing,$(ROOT)/scripts/flat_timing --judge --work $(ROOT)/tests/cases/flow_flat_bad)
	for fault in supply placement; do \
	  BREAK_FROM=$(TILE_BUILD)/place/pda_tile.odb BREAK_WHAT=$$fault BREAK_TO=$(TILE_BUILD)/checks/$$fault.odb \
	    openroad -no_init -no_splash -exit $(ROOT)/tests/cases/flow_break_placed.tcl > /dev/null; \
	  $(call expect_failure,$$fault,$(tile_check) CHECK_SDC=$(ROOT)/constraints/pda_tile.func.sdc \
	    CHECK_ODB=$(TILE_BUILD)/checks/$$fault.odb RUN_LOG_NAME_STEM=$$fault); \
	done

clean-tile:
	rm -rf $(TILE_BUILD)

# ------------------------------------------------------------------------------
-include $(ROOT)/flow/pda_top/rules.mk

# ------------------------------------------------------------------------------
# Own simulations
.PHONY: sim-scan-tile sim-scan-top four-state
sim-scan-tile: $(TILE_BUILD)/final/stage.done
	$(ROOT)/scripts/sim_scan_shift $(TILE_BUILD)/final/pda_tile.odb tile --chains $(TILE_BUILD)/cts/scan_chains.txt --work $(ROOT)/build/dft/scan_shift_tile
	mkdir -p $(TILE_BUILD)/checks
	$(call expect_failure,scan_en_gap,$(ROOT)/scripts/sim_scan_shift $(TILE_BUILD)/final/pda_tile.odb tile \
	  --chains $(TILE_BUILD)/cts/scan_chains.txt --scan-en-gap 4 --work $(ROOT)/build/dft/scan_shift_tile_gap4)

sim-scan-top: $(TOP_BUILD)/final/stage.done
	$(ROOT)/scripts/sim_scan_shift $(TOP_BUILD)/final/pda_top.odb top --chains $(TOP_BUILD)/cts/scan_chains.txt --tile $(TILE_BUILD)/final/pda_tile.odb --tile-chains $(TILE_BUILD)/cts/scan_chains.txt \
	  --work $(ROOT)/build/dft/scan_shift_top

four-state:
	$(ROOT)/scripts/sim_four_state tile --work $(ROOT)/build/dft/four_state_tile
	$(ROOT)/scripts/sim_four_state top --work $(ROOT)/build/dft/four_state_top

# Equivalence proofs of the mutants that no bench run can catch, and one
# mutant that is not equivalent, which the proof must refuse
.PHONY: formal test-formal
formal:
	rm -rf $(ROOT)/build/formal
	$(ROOT)/formal/run --work $(ROOT)/build/formal

test-formal:
	mkdir -p $(TILE_BUILD)/checks
	rm -rf $(ROOT)/build/formal_bad
	$(call expect_failure,formal,$(ROOT)/formal/run mutant_top_99 --text last_slot --mutant "1'b0" \
	  --work $(ROOT)/build/formal_bad)

# Clock skew and insertion delay of each routed level at the slow, typical and
# fast corners, one corner a session, into build/clocks/LEVEL_CORNER.txt. The
# typical corner takes the platform's TT files, and at the top the SRAM's view
# and the tile's typical view, named for ORFS to expand.
CLOCKS := $(ROOT)/build/clocks

.PHONY: clock-report clock-report-tile clock-report-top
clock-report: clock-report-tile clock-report-top

clock-report-tile: $(TILE_BUILD)/final/stage.done
	mkdir -p $(CLOCKS)
	for corner in slow typical fast; do \
	  $(call orfs_tile,final) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl CORNERS=$$corner CLOCK_LEVEL=pda_tile \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	    CLOCK_ODB=$(TILE_BUILD)/final/pda_tile.odb CLOCK_SPEF=$(TILE_BUILD)/final/pda_tile.spef \
	    CLOCK_SDC=$(ROOT)/constraints/pda_tile.func.sdc CLOCK_OUT=$(CLOCKS)/pda_tile_$$corner.txt \
	    LOG_DIR=$(CLOCKS)/logs RUN_LOG_NAME_STEM=pda_tile_$$corner > /dev/null; \
	  cat $(CLOCKS)/pda_tile_$$corner.txt; \
	done

clock-report-top: $(TOP_BUILD)/final/stage.done $(TOP_TILE_STAMP)
	mkdir -p $(CLOCKS)
	for corner in slow typical fast; do \
	  $(call orfs_top,final) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl CORNERS=$$corner CLOCK_LEVEL=pda_top \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_SRAM_LIB) $(TOP_TILE_BUILD)/abstract/pda_tile_typical.lib' \
	    CLOCK_ODB=$(TOP_BUILD)/final/pda_top.odb CLOCK_SPEF=$(TOP_BUILD)/final/6_final.spef \
	    CLOCK_SDC=$(ROOT)/constraints/pda_top.func.sdc CLOCK_OUT=$(CLOCKS)/pda_top_$$corner.txt \
	    CLOCK_TILE_VIEW=$(TOP_TILE_BUILD)/abstract/pda_tile_$$corner.lib \
	    LOG_DIR=$(CLOCKS)/logs RUN_LOG_NAME_STEM=pda_top_$$corner > /dev/null; \
	  cat $(CLOCKS)/pda_top_$$corner.txt; \
	done

# Flat timing across both levels' final netlists and SPEF, both modes at the
# slow and fast corners, into build/flat
FLAT := $(ROOT)/build/flat

.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/final/stage.done $(TILE_BUILD)/final/stage.done
	mkdir -p $(FLAT)
	for corner in SLOW FAST; do \
	  $(call orfs_top,final) print-$${corner}_LIB_FILES | sed -n "s/^$${corner}_LIB_FILES: //p" | tr ' ' '\n' \
	    | grep -v '^$$' | grep -v pda_tile > $(FLAT)/$$corner.libs; \
	  test -s $(FLAT)/$$corner.libs; \
	done
	$(ROOT)/scripts/flat_timing --work $(FLAT) --libs-slow $(FLAT)/SLOW.libs --libs-fast $(FLAT)/FAST.libs \
	  --top-v $(TOP_BUILD)/final/6_final.v --top-spef $(TOP_BUILD)/final/6_final.spef \
	  --tile-v $(TILE_BUILD)/final/pda_tile.v --tile-spef $(TILE_BUILD)/final/pda_tile.spef | tee $(FLAT)/verdict.txt

# The floorplan, utilization, SLVT and register-file scripts on the final
# layouts, into build/final_checks. The tile's utilization may rise from the
# floorplan's 54% by the tree, hold buffers and repair: up to 10 points, a
# routability bound of this project's (the specification sets the 54% at the
# floorplan only). The register-file share is read on the synthesized netlist
# and on the final layout, by the register file's instance names.
FINAL_CHECKS := $(ROOT)/build/final_checks

.PHONY: final-checks
final-checks: $(TILE_BUILD)/final/stage.done $(TOP_BUILD)/final/stage.done
	mkdir -p $(FINAL_CHECKS)
	$(ROOT)/scripts/check_utilization --target 54 --tolerance 1 --growth 10 $(TILE_BUILD)/final/pda_tile.odb \
	  | tee $(FINAL_CHECKS)/utilization_tile.txt
	$(ROOT)/scripts/check_floorplan $(TILE_FLOW)/floorplan_rules.toml $(TILE_BUILD)/final/pda_tile.odb \
	  | tee $(FINAL_CHECKS)/floorplan_tile.txt
	$(ROOT)/scripts/check_floorplan_top --stage final $(TOP_BUILD)/final/pda_top.odb | tee $(FINAL_CHECKS)/floorplan_top.txt
	$(ROOT)/scripts/check_slvt tile=$(TILE_BUILD)/final/pda_tile.odb top=$(TOP_BUILD)/final/pda_top.odb \
	  | tee $(FINAL_CHECKS)/slvt.txt
	$(ROOT)/scripts/check_regfile_share $(TILE_BUILD)/synth/pda_tile.v | tee $(FINAL_CHECKS)/regfile_share.txt
	$(ROOT)/scripts/check_regfile_share --odb $(TILE_BUILD)/final/pda_tile.odb | tee $(FINAL_CHECKS)/regfile_share_layout.txt

# Every level to GDS, then the sign-off command and the project's own checks.
# Each sign-off log ends in its verdict; a level that is not signed off stops
# nothing here, since its open items are listed. Each level's sign-off waits
# only for that level's views, so that under make -j2 the tile's sign-off runs
# while the top is built.
SIGNOFF_OUT := $(ROOT)/build/signoff

# Both speed grades judge the same build: each level's two configurations.
TILE_CONFIGS := pda_tile pda_tile_1g1
TOP_CONFIGS := pda_top pda_top_1g1

.PHONY: signoff signoff-tile signoff-top
signoff: signoff-tile signoff-top
	$(MAKE) -j1 -k -f $(ROOT)/Makefile formal four-state sim-scan-tile sim-scan-top clock-report flat-timing final-checks check-handoff
	grep -h '^SIGNOFF' $(foreach config,$(TILE_CONFIGS) $(TOP_CONFIGS),$(SIGNOFF_OUT)/$(config).log)

signoff-tile: $(addprefix signoff-config-,$(TILE_CONFIGS))
signoff-top: $(addprefix signoff-config-,$(TOP_CONFIGS))
$(addprefix signoff-config-,$(TILE_CONFIGS)): final-tile abstract-tile
$(addprefix signoff-config-,$(TOP_CONFIGS)): final-top abstract-top
# The tile's two runs one after the other, so that under make -j2 the top's
# build takes the other job: side by side they held both jobs for 40 minutes.
signoff-config-pda_tile_1g1: | signoff-config-pda_tile
.PHONY: $(addprefix signoff-config-,$(TILE_CONFIGS) $(TOP_CONFIGS))
$(addprefix signoff-config-,$(TILE_CONFIGS) $(TOP_CONFIGS)): signoff-config-%:
	mkdir -p $(SIGNOFF_OUT)
	cd $(ROOT) && signoff run signoff/$*.toml -j $(NUM_CORES) --out build/signoff/$* --record \
	  | tee $(SIGNOFF_OUT)/$*.log
	tail -n 1 $(SIGNOFF_OUT)/$*.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

# The release bars on the build that make signoff judged (an open item fails):
# run after make signoff, without rebuilding; logs in build/release/.
RELEASE_OUT := $(ROOT)/build/release

.PHONY: release release-tile release-top
release: release-tile release-top
release-tile: $(addprefix release-config-,$(TILE_CONFIGS))
release-top: $(addprefix release-config-,$(TOP_CONFIGS))

.PHONY: $(addprefix release-config-,$(TILE_CONFIGS) $(TOP_CONFIGS))
$(addprefix release-config-,$(TILE_CONFIGS) $(TOP_CONFIGS)): release-config-%:
	mkdir -p $(RELEASE_OUT)
	test -f $(SIGNOFF_OUT)/$*.log
	cd $(ROOT) && signoff run signoff/$*.toml --release -j $(NUM_CORES) --out build/release/$* \
	  | tee $(RELEASE_OUT)/$*.log
	tail -n 1 $(RELEASE_OUT)/$*.log | grep -q '^SIGNOFF PASS'

# Hand-off views, one folder per level
HANDOFF := $(ROOT)/build/handoff

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top

# Each level's sign-off report and verdict go with its views.
handoff_signoff = test -s $(SIGNOFF_OUT)/$(2)/report.json && test -s $(SIGNOFF_OUT)/$(2).log && \
	  cp $(SIGNOFF_OUT)/$(2)/report.json $(HANDOFF)/$(1)/signoff_report$(3).json && \
	  tail -n 1 $(SIGNOFF_OUT)/$(2).log > $(HANDOFF)/$(1)/signoff_verdict$(3).txt

handoff-tile: $(TILE_BUILD)/abstract/stage.done $(TILE_BUILD)/final/stage.done
	mkdir -p $(HANDOFF)/pda_tile
	$(call handoff_signoff,pda_tile,pda_tile)
	$(call handoff_signoff,pda_tile,pda_tile_1g1,_1g1)
	cp $(TILE_BUILD)/final/pda_tile.gds $(TILE_BUILD)/abstract/pda_tile.lef $(TILE_BUILD)/abstract/pda_tile_*.lib \
	  $(TILE_BUILD)/abstract/pda_tile.v $(TILE_BUILD)/abstract/pda_tile.spef $(HANDOFF)/pda_tile/
	cp $(ROOT)/constraints/pda_tile.func.sdc $(ROOT)/constraints/pda_tile.func_1g1.sdc $(ROOT)/constraints/pda_tile.shift.sdc \
	  $(ROOT)/constraints/pda_tile.sdc $(ROOT)/constraints/pda_grades.tcl $(HANDOFF)/pda_tile/

handoff-top: $(TOP_BUILD)/abstract/stage.done $(TOP_BUILD)/final/stage.done
	mkdir -p $(HANDOFF)/pda_top
	$(call handoff_signoff,pda_top,pda_top)
	$(call handoff_signoff,pda_top,pda_top_1g1,_1g1)
	cp $(TOP_BUILD)/floorplan/pda_top.pins.tcl $(HANDOFF)/pda_top/
	cp $(TOP_BUILD)/final/pda_top.gds $(TOP_BUILD)/abstract/pda_top.lef $(TOP_BUILD)/abstract/pda_top_*.lib \
	  $(HANDOFF)/pda_top/
	cp $(TOP_BUILD)/final/6_final.v $(HANDOFF)/pda_top/pda_top.v
	cp $(TOP_BUILD)/final/6_final.spef $(HANDOFF)/pda_top/pda_top.spef
	cp $(ROOT)/constraints/pda_top.func.sdc $(ROOT)/constraints/pda_top.func_1g1.sdc $(ROOT)/constraints/pda_top.shift.sdc \
	  $(ROOT)/constraints/pda_top.sdc $(ROOT)/constraints/pda_grades.tcl $(HANDOFF)/pda_top/

# The views against each other: the top's LEF pins against its pin file, every
# netlist port in LEF and Liberty, and the tile views that the top was built on
# against the tile's handed-off views
.PHONY: check-handoff test-check-handoff
check-handoff: handoff
	mkdir -p $(FINAL_CHECKS)
	$(ROOT)/scripts/check_handoff --tile-handoff $(HANDOFF)/pda_tile --top-handoff $(HANDOFF)/pda_top \
	  --tile-abstract $(TILE_BUILD)/abstract | tee $(FINAL_CHECKS)/handoff.txt

test-check-handoff: handoff
	mkdir -p $(TILE_BUILD)/checks
	$(ROOT)/tests/cases/flow_handoff_bad.py $(HANDOFF)/pda_tile $(HANDOFF)/pda_top $(TILE_BUILD)/abstract \
	  $(TILE_BUILD)/checks/handoff_bad
	$(call expect_failure,handoff,$(ROOT)/scripts/check_handoff --tile-handoff $(TILE_BUILD)/checks/handoff_bad/pda_tile \
	  --top-handoff $(TILE_BUILD)/checks/handoff_bad/pda_top --tile-abstract $(TILE_BUILD)/checks/handoff_bad/tile_abstract)
	grep -o '^FAIL [^:]*' $(TILE_BUILD)/checks/handoff.log | diff - $(TILE_BUILD)/checks/handoff_bad/expected_failures
