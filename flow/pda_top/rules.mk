# pda_top stages, included by the root Makefile

TOP_FLOW := $(ROOT)/flow/pda_top
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_BUILD ?= $(ROOT)/build/pda_top
TOP_FILELIST ?= $(ROOT)/rtl/top/files.f
TOP_TILE_FILELIST ?= $(ROOT)/rtl/tile/files.f
TOP_RTL = $(TOP_FILELIST) $(TOP_TILE_FILELIST) \
  $(addprefix $(ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[[:space:]]*[-+]/d' $(TOP_FILELIST) $(TOP_TILE_FILELIST)))
TOP_SDC := $(ROOT)/constraints/pda_top.sdc
TOP_SDC_DEPS := $(TOP_SDC) $(ROOT)/constraints/pda_grades.tcl
TOP_MODES := func func_1g1 shift
# With the tree built, timing is reported at the grade that the flow closes
# (constraints/pda_grades.tcl); placement also reports the 1.1 GHz grade.
TOP_REPORT_MODES := func shift
TOP_MODE_SDC := $(foreach mode,$(TOP_MODES),$(ROOT)/constraints/pda_top.$(mode).sdc)
TOP_LIB := $(wildcard $(ROOT)/flow/lib/*.tcl) $(TOP_FLOW)/setup.tcl

# The tile's abstract and timing views, from the tile's own flow
TOP_TILE_BUILD ?= $(ROOT)/build/pda_tile
TOP_TILE_LEF ?= $(TOP_TILE_BUILD)/abstract/pda_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_BUILD)/abstract/pda_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_BUILD)/abstract/pda_tile_fast.lib
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
TOP_TILE_STAMP ?= $(TOP_TILE_BUILD)/abstract/stage.done
TOP_TILE_GDS ?= $(TOP_TILE_BUILD)/final/pda_tile.gds

# The platform overwrites DONT_USE_CELLS, so the list is given here in full.
# DFFHQx4 has no scan twin. SDFH stays usable so that repair may size scan flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

orfs_top = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  TOP_FILELIST=$(TOP_FILELIST) TOP_TILE_FILELIST=$(TOP_TILE_FILELIST) TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TOP_TILE_GDS=$(TOP_TILE_GDS) \
  WORK_HOME=$(TOP_BUILD) OBJECTS_DIR=$(TOP_BUILD)/objects \
  RESULTS_DIR=$(TOP_BUILD)/$(1) LOG_DIR=$(TOP_BUILD)/$(1)/logs REPORTS_DIR=$(TOP_BUILD)/$(1)/reports \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' -j1

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top power-sources-top pictures-top check-floorplan-top test-checks-top early-top early-top-synth clean-top
synth-top: $(TOP_BUILD)/synth/stage.done
floorplan-top: $(TOP_BUILD)/floorplan/stage.done
place-top: $(TOP_BUILD)/place/stage.done
cts-top: $(TOP_BUILD)/cts/stage.done
route-top: $(TOP_BUILD)/route/stage.done
final-top: $(TOP_BUILD)/final/stage.done

# Synthesis needs no view of the tile, which stays a black box.
$(TOP_BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC_DEPS) $(TOP_FLOW)/synth.tcl,$(call config_section,$(TOP_CONFIG),design) \
	  $(call config_section,$(TOP_CONFIG),libraries and corners) \
	  $(call config_section,$(TOP_CONFIG),synthesis) '$(TOP_DONT_USE)')

$(TOP_BUILD)/synth/stage.done: $(TOP_BUILD)/synth/inputs.sha256
	$(call stage_start)
	$(call orfs_top,synth) TOP_TILE_LEF= TOP_TILE_SLOW_LIB= TOP_TILE_FAST_LIB= do-yosys-canonicalize do-yosys
	cp $(@D)/1_2_yosys.v $(@D)/pda_top.v
	$(ROOT)/scripts/check_slvt top=$(@D)/pda_top.v | tee $(@D)/slvt.txt
	$(call stage_end)

# The floorplan is the first stage to read the tile's views, so a fresh clone builds them first.
$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_BUILD)/synth/stage.done $(TOP_TILE_STAMP) FORCE
	$(call hash_inputs,$< $(TOP_TILE_VIEWS) $(TOP_SDC_DEPS) $(TOP_LIB) $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(ROOT)/scripts/check_floorplan_top,\
	  $(call config_section,$(TOP_CONFIG),floorplan))

$(TOP_BUILD)/floorplan/stage.done: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call stage_start,$(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/synth/1_2_yosys.sdc)
	$(call orfs_top,floorplan) do-1_synth do-floorplan
	$(ROOT)/scripts/check_floorplan_top --stage floorplan $(@D)/2_floorplan.odb | tee $(@D)/check_floorplan.txt
	$(call stage_end)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/stage.done FORCE
	$(call hash_inputs,$< $(TOP_SDC_DEPS) $(TOP_MODE_SDC) $(TOP_LIB) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/connect.tcl $(TOP_FLOW)/check.tcl $(TOP_FLOW)/report.tcl,\
	  $(call config_section,$(TOP_CONFIG),placement))

$(TOP_BUILD)/place/stage.done: $(TOP_BUILD)/place/inputs.sha256
	$(call stage_start,$(TOP_BUILD)/floorplan/2_floorplan.odb $(TOP_BUILD)/floorplan/2_floorplan.sdc)
	$(call orfs_top,place) do-place do-3_6_place_repair_timing
	cp $(@D)/3_6_place_repair_timing.odb $(@D)/pda_top.odb
	cp $(@D)/3_place.sdc $(@D)/pda_top.sdc
	pids=; for sdc in $(TOP_SDC) $(TOP_MODE_SDC); do \
	  $(call orfs_top,place) run RUN_SCRIPT=$(TOP_FLOW)/check.tcl CHECK_SDC=$$sdc \
	    RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) > $(@D)/logs/check_$$(basename $$sdc .sdc).out 2>&1 & pids="$$pids $$!"; \
	done; \
	for mode in $(TOP_MODES); do \
	  $(call orfs_top,place) run RUN_SCRIPT=$(TOP_FLOW)/report.tcl \
	    REPORT_SDC=$(ROOT)/constraints/pda_top.$$mode.sdc RUN_LOG_NAME_STEM=timing_$$mode > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(@D)/logs/check_*.out; test $$failed = 0
	for mode in $(TOP_MODES); do \
	  grep -v 'STA-1[12]1[12]' $(@D)/logs/timing_$$mode.log > $(@D)/timing_$$mode.txt; \
	done
	$(ROOT)/scripts/check_slvt top=$(@D)/pda_top.odb | tee $(@D)/slvt.txt
	$(call stage_end)

# Timing with the tree built, in each mode at each corner in a session of its
# own, as sign-off judges, the sessions side by side, into timing_MODE.txt
define top_timing_reports
	pids=; for mode in $(TOP_REPORT_MODES); do \
	  for corner in slow fast; do \
	    $(call orfs_top,$(1)) run RUN_SCRIPT=$(TOP_FLOW)/report_tree.tcl REPORT_PARASITICS=$(2) CORNERS=$$corner \
	      REPORT_SDC=$(ROOT)/constraints/pda_top.$$mode.sdc RUN_LOG_NAME_STEM=timing_$${mode}_$$corner > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	for mode in $(TOP_REPORT_MODES); do \
	  rm -f $(@D)/timing_$$mode.txt; \
	  for corner in slow fast; do \
	    grep -v 'STA-1[12]1[12]\|^read_liberty' $(@D)/logs/timing_$${mode}_$$corner.log >> $(@D)/timing_$$mode.txt; \
	  done; \
	done
endef

$(TOP_BUILD)/cts/inputs.sha256: $(TOP_BUILD)/place/stage.done FORCE
	$(call hash_inputs,$< $(TOP_TILE_VIEWS) $(TOP_SDC_DEPS) $(TOP_LIB) $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/report_tree.tcl,\
	  $(call config_section,$(TOP_CONFIG),clock tree))

$(TOP_BUILD)/cts/stage.done: $(TOP_BUILD)/cts/inputs.sha256
	$(call stage_start)
	cp $(TOP_BUILD)/place/pda_top.odb $(@D)/3_place.odb
	cp $(TOP_BUILD)/place/pda_top.sdc $(@D)/3_place.sdc
	$(call orfs_top,cts) run RUN_SCRIPT=$(TOP_FLOW)/clock.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(call orfs_top,cts) do-4_cts
	cp $(@D)/4_cts.odb $(@D)/pda_top.odb
	$(call top_timing_reports,cts,placement)
	$(call stage_end)

# Repair at global route keeps 30 ps of setup in hand: sign-off measures the
# port budgets from its own mean clock arrival, which moved the gating checks
# behind s_axis_tvalid by 33 ps between the tree and its report.
TOP_ROUTE_SETUP_MARGIN := 30

$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/cts/stage.done FORCE
	$(call hash_inputs,$< $(TOP_LIB) $(TOP_SDC_DEPS) $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_FLOW)/grt.tcl \
	  $(TOP_FLOW)/route_prep.tcl $(TOP_FLOW)/clock_balance.tcl,\
	  $(call config_section,$(TOP_CONFIG),routing) 'setup margin $(TOP_ROUTE_SETUP_MARGIN)')

$(TOP_BUILD)/route/stage.done: $(TOP_BUILD)/route/inputs.sha256
	$(call stage_start,$(TOP_BUILD)/cts/4_cts.odb $(TOP_BUILD)/cts/4_cts.sdc)
	$(call orfs_top,route) run RUN_SCRIPT=$(TOP_FLOW)/route_prep.tcl RUN_LOG_NAME_STEM=5_0_route_prep > /dev/null
	grep 'FLW-0947' $(@D)/logs/5_0_route_prep.log
	$(call orfs_top,route) SETUP_SLACK_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) do-route
	cp $(@D)/5_route.odb $(@D)/pda_top.odb
	$(call stage_end)

# The finished top is judged one corner a session with the flow's constraints,
# the fast corner first, and the timing ECO runs at a corner only on a miss
# there: negative setup, hold under the ECO's margin, or a slew over its limit. It keeps 5 ps of setup in hand, since its new nets are judged by
# global-route estimates until it extracts the top again, and 10 ps of hold:
# flat timing read the top's paths into tile registers 7 ps worse than the top
# alone on the tile's fast view.
TOP_ECO_HOLD_MARGIN := 10
TOP_ECO_MARGINS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)

$(TOP_BUILD)/final/inputs.sha256: $(TOP_BUILD)/route/stage.done FORCE
	$(call hash_inputs,$< $(TOP_LIB) $(TOP_FLOW)/report_tree.tcl $(TOP_FLOW)/eco.tcl $(wildcard $(TOP_TILE_GDS)),\
	  $(call config_section,$(TOP_CONFIG),finishing) '$(TOP_ECO_MARGINS)')

$(TOP_BUILD)/final/stage.done: $(TOP_BUILD)/final/inputs.sha256
	$(call stage_start,$(TOP_BUILD)/route/5_route.odb $(TOP_BUILD)/route/5_route.sdc)
	$(call orfs_top,final) do-finish
	rm -f $(@D)/eco_judge.txt
	for corner in fast slow; do \
	  $(call orfs_top,final) run RUN_SCRIPT=$(TOP_FLOW)/report_tree.tcl REPORT_PARASITICS=spef CORNERS=$$corner \
	    REPORT_ODB=$(@D)/6_1_fill.odb REPORT_SDC=$(TOP_SDC) RUN_LOG_NAME_STEM=eco_judge_$$corner > /dev/null; \
	  grep "^$$corner: setup worst" $(@D)/logs/eco_judge_$$corner.log | tee -a $(@D)/eco_judge.txt > $(@D)/eco_judge_$$corner.txt; \
	  test -s $(@D)/eco_judge_$$corner.txt; \
	  if awk '{ if ($$4 + 0 < 0 || $$11 + 0 < $(TOP_ECO_HOLD_MARGIN) || $$19 + 0 > 0) miss = 1 } END { exit !miss }' \
	      $(@D)/eco_judge_$$corner.txt; then \
	    $(call orfs_top,final) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl CORNERS=$$corner $(TOP_ECO_MARGINS) \
	      RUN_LOG_NAME_STEM=6_eco_$$corner > /dev/null; \
	    grep -q FLW-0983 $(@D)/logs/6_eco_$$corner.log; \
	    grep 'FLW-098[0-24]' $(@D)/logs/6_eco_$$corner.log | tee -a $(@D)/eco_judge.txt; \
	  else echo "ECO: no miss at the $$corner corner" | tee -a $(@D)/eco_judge.txt; fi; \
	done
	$(call orfs_top,final) do-6_report do-gds
	cp $(@D)/6_final.odb $(@D)/pda_top.odb
	cp $(@D)/6_final.gds $(@D)/pda_top.gds
	for config in pda_top pda_top_1g1; do \
	  $(TOP_FLOW)/power_sources.py $(TOP_BUILD)/floorplan/pda_top.bumps.toml $(ROOT)/signoff/$$config.toml; \
	done
	$(call top_timing_reports,final,spef)
	$(call stage_end)

# Timing views and abstract of the finished top, one corner a session: with
# several loaded, the fast view would get the slow corner's clock-to-output.
TOP_VIEW_CORNERS := slow typical fast

$(TOP_BUILD)/abstract/inputs.sha256: $(TOP_BUILD)/final/stage.done FORCE
	$(call hash_inputs,$< $(TOP_SDC_DEPS) $(TOP_LIB) $(TOP_FLOW)/abstract.tcl $(TOP_TILE_VIEWS),$(TOP_VIEW_CORNERS))

$(TOP_BUILD)/abstract/stage.done: $(TOP_BUILD)/abstract/inputs.sha256
	$(call stage_start)
	cp $(TOP_BUILD)/final/pda_top.odb $(@D)/
	cp $(TOP_BUILD)/final/6_final.spef $(@D)/pda_top.spef
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call orfs_top,abstract) run RUN_SCRIPT=$(TOP_FLOW)/abstract.tcl CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_SRAM_LIB) $(TOP_TILE_BUILD)/abstract/pda_tile_typical.lib' \
	    RUN_LOG_NAME_STEM=abstract_$$corner > /dev/null; \
	  test -s $(@D)/pda_top_$$corner.lib; \
	done
	test -s $(@D)/pda_top.lef
	$(call stage_end)

.PHONY: abstract-top
abstract-top: $(TOP_BUILD)/abstract/stage.done

# Pictures of the placed and the finished top for the run records, by KLayout in batch mode
TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef) $(TOP_TILE_LEF)
top_picture = klayout -b -r $(TOP_FLOW)/picture.py -rd def_file=$(1) -rd lefs='$(TOP_PICTURE_LEFS)' \
  -rd png=$(2) -rd width=$(3) -rd height=$(4)

pictures-top: $(TOP_BUILD)/place/stage.done
	mkdir -p $(ROOT)/runs/pictures
	openroad -no_init -no_splash -exit <(echo 'read_db $(TOP_BUILD)/place/pda_top.odb; write_def $(TOP_BUILD)/place/pda_top.def') > /dev/null
	$(call top_picture,$(TOP_BUILD)/place/pda_top.def,$(ROOT)/runs/pictures/pda_top_placed.png,300,1120)
	if [ -f $(TOP_BUILD)/final/6_final.def ]; then \
	  $(call top_picture,$(TOP_BUILD)/final/6_final.def,$(ROOT)/runs/pictures/pda_top_final.png,300,1120); \
	fi

# Bump feed points of the built floorplan into the sign-off configuration
power-sources-top: $(TOP_BUILD)/floorplan/stage.done
	for config in pda_top pda_top_1g1; do \
	  $(TOP_FLOW)/power_sources.py $(TOP_BUILD)/floorplan/pda_top.bumps.toml $(ROOT)/signoff/$$config.toml; \
	done

check-floorplan-top: $(TOP_BUILD)/floorplan/stage.done
	$(ROOT)/scripts/check_floorplan_top --stage floorplan $(TOP_BUILD)/floorplan/2_floorplan.odb

# The floorplan check must fail on its bad input.
test-checks-top: $(TOP_BUILD)/floorplan/stage.done
	GOOD_ODB=$(TOP_BUILD)/floorplan/2_floorplan.odb BAD_ODB=$(TOP_BUILD)/floorplan_bad.odb \
	  openroad -no_init -exit $(ROOT)/tests/cases/flow_floorplan_top_bad.tcl > $(TOP_BUILD)/floorplan_bad.log
	for stage in floorplan final; do \
	  if $(ROOT)/scripts/check_floorplan_top --stage $$stage $(TOP_BUILD)/floorplan_bad.odb > $(TOP_BUILD)/expect_failure_$$stage.log; then \
	    echo "check_floorplan_top --stage $$stage passed a bad input"; exit 1; \
	  else grep FAIL $(TOP_BUILD)/expect_failure_$$stage.log; \
	    echo "check_floorplan_top --stage $$stage failed on its bad input, as it should"; fi; \
	done

# signoff reads the tile's three views or none. Until the typical one exists,
# the early runs take the tile without views, and the paths through it go unjudged.
TOP_EARLY_VIEWS = $(if $(wildcard $(TOP_TILE_BUILD)/abstract/pda_tile_typical.lib),,\
  -D tile_views=$(TOP_BUILD)/no_tile_views -D tile_lef=$(TOP_BUILD)/no_tile_views/pda_tile.lef)

define top_early
	$(if $(TOP_EARLY_VIEWS),@echo "No typical view of the tile yet: the early run takes the tile without views.")
	cd $(ROOT) && signoff run signoff/pda_top$(GRADE).toml --early $(1) --out $(2)$(GRADE) $(TOP_EARLY_VIEWS) -j $(NUM_CORES)
endef

# Constraints and taps of the placed top, before the tree is built
early-top: $(TOP_BUILD)/place/stage.done
	$(call top_early,$(TOP_BUILD)/place/pda_top.odb,build/signoff_early/pda_top)

# Constraints of the synthesized top alone, for CI, which doesn't place the top
early-top-synth: $(TOP_BUILD)/synth/stage.done
	$(call top_early,$(TOP_BUILD)/synth/pda_top.v,build/signoff_early/pda_top_synth)

clean-top:
	rm -rf $(TOP_BUILD)
