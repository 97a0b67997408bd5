# pda_top stages, included by the root Makefile

TOP_FLOW := $(ROOT)/flow/pda_top
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_BUILD ?= $(ROOT)/build/pda_top
TOP_FILELIST ?= $(ROOT)/rtl/top/files.f
TOP_TILE_FILELIST ?= $(ROOT)/rtl/tile/files.f
TOP_RTL = $(TOP_FILELIST) $(TOP_TILE_FILELIST) \
  $(addprefix $(ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[[:space:]]*[-+]/d' $(TOP_FILELIST) $(TOP_TILE_FILELIST)))
TOP_SDC := $(ROOT)/constraints/pda_top.sdc
TOP_MODES := func shift
TOP_MODE_SDC := $(foreach mode,$(TOP_MODES),$(ROOT)/constraints/pda_top.$(mode).sdc)
TOP_LIB := $(wildcard $(ROOT)/flow/lib/*.tcl) $(TOP_FLOW)/setup.tcl

# The tile's abstract and timing views, from the tile's own flow
TOP_TILE_BUILD ?= $(ROOT)/build/pda_tile
TOP_TILE_LEF ?= $(TOP_TILE_BUILD)/abstract/pda_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_BUILD)/abstract/pda_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_BUILD)/abstract/pda_tile_fast.lib
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)

# The platform overwrites DONT_USE_CELLS, so the list is given here in full.
# DFFHQx4 has no scan twin. SDFH stays usable so that repair may size scan flops.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

orfs_top = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  TOP_FILELIST=$(TOP_FILELIST) TOP_TILE_FILELIST=$(TOP_TILE_FILELIST) TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
  WORK_HOME=$(TOP_BUILD) OBJECTS_DIR=$(TOP_BUILD)/objects \
  RESULTS_DIR=$(TOP_BUILD)/$(1) LOG_DIR=$(TOP_BUILD)/$(1)/logs REPORTS_DIR=$(TOP_BUILD)/$(1)/reports \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: synth-top floorplan-top place-top check-floorplan-top test-checks-top early-top clean-top
synth-top: $(TOP_BUILD)/synth/stage.done
floorplan-top: $(TOP_BUILD)/floorplan/stage.done
place-top: $(TOP_BUILD)/place/stage.done

# Synthesis needs no view of the tile, which stays a black box.
$(TOP_BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/synth.tcl,$(call config_section,$(TOP_CONFIG),design) \
	  $(call config_section,$(TOP_CONFIG),libraries and corners) \
	  $(call config_section,$(TOP_CONFIG),synthesis) '$(TOP_DONT_USE)')

$(TOP_BUILD)/synth/stage.done: $(TOP_BUILD)/synth/inputs.sha256
	$(call stage_start)
	$(call orfs_top,synth) TOP_TILE_LEF= TOP_TILE_SLOW_LIB= TOP_TILE_FAST_LIB= do-yosys-canonicalize do-yosys
	cp $(@D)/1_2_yosys.v $(@D)/pda_top.v
	$(ROOT)/scripts/check_slvt top=$(@D)/pda_top.v | tee $(@D)/slvt.txt
	$(call stage_end)

$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_BUILD)/synth/stage.done FORCE
	$(call hash_inputs,$< $(TOP_TILE_VIEWS) $(TOP_SDC) $(TOP_LIB) $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(ROOT)/scripts/check_floorplan_top,\
	  $(call config_section,$(TOP_CONFIG),floorplan))

$(TOP_BUILD)/floorplan/stage.done: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call stage_start,$(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/synth/1_2_yosys.sdc)
	$(call orfs_top,floorplan) do-1_synth do-floorplan
	$(ROOT)/scripts/check_floorplan_top $(@D)/2_floorplan.odb | tee $(@D)/check_floorplan.txt
	$(call stage_end)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/stage.done FORCE
	$(call hash_inputs,$< $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_LIB) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/connect.tcl $(TOP_FLOW)/check.tcl $(TOP_FLOW)/report.tcl,\
	  $(call config_section,$(TOP_CONFIG),placement))

$(TOP_BUILD)/place/stage.done: $(TOP_BUILD)/place/inputs.sha256
	$(call stage_start,$(TOP_BUILD)/floorplan/2_floorplan.odb $(TOP_BUILD)/floorplan/2_floorplan.sdc)
	$(call orfs_top,place) do-place do-3_6_place_repair_timing
	cp $(@D)/3_6_place_repair_timing.odb $(@D)/pda_top.odb
	cp $(@D)/3_place.sdc $(@D)/pda_top.sdc
	for sdc in $(TOP_SDC) $(TOP_MODE_SDC); do \
	  $(call orfs_top,place) run RUN_SCRIPT=$(TOP_FLOW)/check.tcl CHECK_SDC=$$sdc \
	    RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc); \
	done
	for mode in $(TOP_MODES); do \
	  $(call orfs_top,place) run RUN_SCRIPT=$(TOP_FLOW)/report.tcl \
	    REPORT_SDC=$(ROOT)/constraints/pda_top.$$mode.sdc RUN_LOG_NAME_STEM=timing_$$mode > /dev/null; \
	  grep -v 'STA-1[12]1[12]' $(@D)/logs/timing_$$mode.log > $(@D)/timing_$$mode.txt; \
	done
	$(ROOT)/scripts/check_slvt top=$(@D)/pda_top.odb | tee $(@D)/slvt.txt
	$(call stage_end)

check-floorplan-top: $(TOP_BUILD)/floorplan/stage.done
	$(ROOT)/scripts/check_floorplan_top $(TOP_BUILD)/floorplan/2_floorplan.odb

# The floorplan check must fail on its bad input.
test-checks-top: $(TOP_BUILD)/floorplan/stage.done
	GOOD_ODB=$(TOP_BUILD)/floorplan/2_floorplan.odb BAD_ODB=$(TOP_BUILD)/floorplan_bad.odb \
	  openroad -no_init -exit $(ROOT)/tests/cases/flow_floorplan_top_bad.tcl > $(TOP_BUILD)/floorplan_bad.log
	if $(ROOT)/scripts/check_floorplan_top $(TOP_BUILD)/floorplan_bad.odb > $(TOP_BUILD)/expect_failure.log; then \
	  echo "check_floorplan_top passed a bad input"; exit 1; \
	else grep FAIL $(TOP_BUILD)/expect_failure.log; echo "check_floorplan_top failed on its bad input, as it should"; fi

# Constraints and taps of the placed top, before the tree is built
early-top: $(TOP_BUILD)/place/stage.done
	cd $(ROOT) && signoff run signoff/pda_top.toml --early $(TOP_BUILD)/place/pda_top.odb \
	  --out build/signoff_early/pda_top

clean-top:
	rm -rf $(TOP_BUILD)
