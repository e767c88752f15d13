include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(PLATFORM_DIR)/lef
BUILD = build
LEVELS = sme_partition sme_slice
PARTITION = $(BUILD)/sme_partition
TOP = $(BUILD)/sme_slice

export PLATFORM_DIR

.PHONY: all synth floorplan pdn place cts route eco final gds views signoff abstract early check-floorplan check-flow pictures counts bumps ci FORCE
all: place

# LIBRARIES
VTS = LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LIBS_SS = $(call cell_libs,SS)
CELL_LIBS_FF = $(call cell_libs,FF)
CELL_LEFS = $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAMS = fakeram7_64x256 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64
SRAM_LIB_DIR = $(BUILD)/lib
SRAM_LIBS = $(foreach ram,$(SRAMS),$(SRAM_LIB_DIR)/$(ram).lib)
SRAM_LEFS = $(foreach ram,$(SRAMS),$(KIT_LEF)/$(ram).lef)

MACROS_sme_partition = fakeram7_64x256
MACROS_sme_slice = fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64
macro_libs = $(foreach ram,$(MACROS_$(1)),$(SRAM_LIB_DIR)/$(ram).lib)
macro_lefs = $(foreach ram,$(MACROS_$(1)),$(KIT_LEF)/$(ram).lef)

# DESIGN FILES
json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open("$(1)"))["$(2)"]))')
FILES_sme_partition := $(call json_list,designs/sme_partition.json,files)
FILES_sme_slice := $(call json_list,design.json,files)
BLACKBOX_sme_partition =
BLACKBOX_sme_slice = sme_partition

SYNTH_DONT_USE = DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_EFFORT = 2

# PARTITION AS A MACRO
ABSTRACT = $(PARTITION)/abstract
ABSTRACT_CORNERS = SS TT FF
PARTITION_LEF = $(ABSTRACT)/sme_partition.lef
PARTITION_LIBS = $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/sme_partition_$(corner).lib)
SYNTH_VIEW = $(PARTITION)/synth_view/sme_partition_SS.lib
SYNTH_VIEW_sme_slice = $(SYNTH_VIEW)

stamp = python3 scripts/stamp.py

# Views of the routed partition
VIEW_CORNERS = SS TT FF
PARTITION_VIEWS = $(PARTITION)/views
PARTITION_ROUTED_LIBS = $(PARTITION_VIEWS)/sme_partition_SS.lib $(PARTITION_VIEWS)/sme_partition_FF.lib
# The partition's timing views carry the shift clocks' arcs of its scan
# ports, so that the top times and repairs its chains in shift mode.
TIMING_MODES_sme_partition = func shift
TIMING_MODES_sme_slice = func
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# SRAM VIEWS
$(SRAM_LIB_DIR)/sram.stamp: FORCE
	@$(stamp) $@ --files scripts/sram_liberty.py $(foreach ram,$(SRAMS),$(KIT_LIB)/$(ram).lib)
$(SRAM_LIBS) &: $(SRAM_LIB_DIR)/sram.stamp
	python3 scripts/sram_liberty.py $(KIT_LIB) $(SRAM_LIB_DIR)

# OUTLINE OF BOTH LEVELS
$(BUILD)/outline.stamp: FORCE | $(PARTITION)/1_synth.v $(TOP)/1_synth.v
	@$(stamp) $@ --files scripts/outline.py $(PARTITION)/1_synth.v $(TOP)/1_synth.v
$(BUILD)/outline.tcl: $(BUILD)/outline.stamp
	python3 scripts/outline.py --lefs $(CELL_LEFS) $(SRAM_LEFS) \
	  --partition $(PARTITION)/1_synth.v --top $(TOP)/1_synth.v \
	  --out $@ --report $(BUILD)/outline.rpt
	cat $(BUILD)/outline.rpt

# LAST STAGE EACH LEVEL REACHES
FLOW_STAGE_sme_partition ?= 8_final
FLOW_STAGE_sme_slice ?= 8_final

# STAGES OF ONE LEVEL
define level_rules
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
  CELL_LIBS="$$(CELL_LIBS_SS)" \
  MACRO_LIBS="$$(call macro_libs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(ABSTRACT)/sme_partition_SS.lib)" \
  MACRO_LEFS="$$(call macro_lefs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))" \
  PNR_HOOKS=$$(PNR_HOOKS)
# Both corners from the clock tree on
$(1)_CORNER_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LIBS= MACRO_LIBS= \
  LIBS_SS="$$(CELL_LIBS_SS) $$(call macro_libs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_VIEWS)/sme_partition_SS.lib)" \
  LIBS_FF="$$(CELL_LIBS_FF) $$(call macro_libs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_VIEWS)/sme_partition_FF.lib)" \
  MACRO_LEFS="$$(call macro_lefs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))" \
  PNR_HOOKS=$$(PNR_HOOKS)
$(1)_SDC = constraints/$(1)/func.sdc constraints/$(1)/shift.sdc
$(1)_LAYOUT_INPUTS = flow/common.tcl flow/$(1)/config.tcl $$($(1)_SDC) $$(PNR_HOOKS) \
  $$(call macro_libs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF) $$(PARTITION_LIBS))

$(BUILD)/$(1)/1_synth.stamp: FORCE | $$(SRAM_LIBS) $$(SYNTH_VIEW_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(stamp) $$@ --files $$(FILES_$(1)) constraints/$(1)/func.sdc tools/synth.tcl $$(call macro_libs,$(1)) \
	  $$(SYNTH_VIEW_$(1)) \
	  --settings "$$(SYNTH_DONT_USE)" "$$(SYNTH_EFFORT)" "$$(VTS)" "$$(BLACKBOX_$(1))"
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$$(FILES_$(1))" \
	SYNTH_CELL_LIBS="$$(CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$$(call macro_libs,$(1)) $$(SYNTH_VIEW_$(1))" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="$$(BLACKBOX_$(1))" SYNTH_PARAMS="" \
	SYNTH_SDC=constraints/$(1)/func.sdc SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_THREADS=$$(THREADS) $$(call SYNTH_RUN,$(1)) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1)
	@tail -3 $(BUILD)/$(1)/1_synth.results.rpt

$(BUILD)/$(1)/2_floorplan.stamp: FORCE | $(BUILD)/$(1)/1_synth.v $(BUILD)/outline.tcl $$(SRAM_LIBS) \
    $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))
	@$$(stamp) $$@ --files $(BUILD)/$(1)/1_synth.v $(BUILD)/outline.tcl $$($(1)_LAYOUT_INPUTS) \
	  flow/2_floorplan.tcl flow/scan_swap.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	@echo "2_floorplan of $(1)"
	@$$($(1)_ENV) $$(call PNR_RUN,$(1)) flow/2_floorplan.tcl > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/2_floorplan.log; exit 1)
	@grep -E "^(macros|pins|scan swap):" $(BUILD)/$(1)/logs/2_floorplan.log || true

$(BUILD)/$(1)/3_pdn.stamp: FORCE | $(BUILD)/$(1)/2_floorplan.odb
	@$$(stamp) $$@ --files $(BUILD)/$(1)/2_floorplan.odb $$($(1)_LAYOUT_INPUTS) flow/3_pdn.tcl flow/$(1)/pdn.tcl
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp
	@echo "3_pdn of $(1)"
	@$$($(1)_ENV) $$(call PNR_RUN,$(1)) flow/3_pdn.tcl > $(BUILD)/$(1)/logs/3_pdn.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/3_pdn.log; exit 1)

$(BUILD)/$(1)/4_place.stamp: FORCE | $(BUILD)/$(1)/3_pdn.odb
	@$$(stamp) $$@ --files $(BUILD)/$(1)/3_pdn.odb $$($(1)_LAYOUT_INPUTS) flow/4_place.tcl flow/scan_stitch.tcl \
	  $$(wildcard flow/$(1)/east_ties.tcl)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	@echo "4_place of $(1)"
	@$$($(1)_ENV) $$(call PNR_RUN,$(1)) flow/4_place.tcl > $(BUILD)/$(1)/logs/4_place.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/4_place.log; exit 1)
	@cat $(BUILD)/$(1)/4_place.summary.rpt; tail -1 $(BUILD)/$(1)/4_place.chains.rpt
$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb

$(1)_LATE_INPUTS = $$($(1)_LAYOUT_INPUTS) flow/corners.tcl flow/reports.tcl \
  $$(if $$(filter sme_slice,$(1)),$$(PARTITION_ROUTED_LIBS))

$(BUILD)/$(1)/5_cts.stamp: FORCE | $(BUILD)/$(1)/4_place.odb $$(if $$(filter sme_slice,$(1)),$$(PARTITION_ROUTED_LIBS))
	@$$(stamp) $$@ --files $(BUILD)/$(1)/4_place.odb $$($(1)_LATE_INPUTS) flow/5_cts.tcl flow/$(1)/cts.tcl \
	  $$(wildcard flow/$(1)/cts_balance.tcl flow/$(1)/shift_balance.tcl) $$(if $$(filter sme_slice,$(1)),$(PARTITION)/8_final.summary.rpt)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp
	@echo "5_cts of $(1)"
	@$$($(1)_CORNER_ENV) $$(call PNR_RUN,$(1)) flow/5_cts.tcl > $(BUILD)/$(1)/logs/5_cts.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/5_cts.log; exit 1)
	@cat $(BUILD)/$(1)/5_cts.summary.rpt

$(BUILD)/$(1)/6_route.stamp: FORCE | $(BUILD)/$(1)/5_cts.odb
	@$$(stamp) $$@ --files $(BUILD)/$(1)/5_cts.odb $$($(1)_LATE_INPUTS) flow/6_route.tcl flow/$(1)/cts.tcl flow/$(1)/route.tcl
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.stamp
	@echo "6_route of $(1)"
	@$$($(1)_CORNER_ENV) $$(call PNR_RUN,$(1)) flow/6_route.tcl > $(BUILD)/$(1)/logs/6_route.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/6_route.log; exit 1)
	@cat $(BUILD)/$(1)/6_route.summary.rpt
$(BUILD)/$(1)/6_route.def: $(BUILD)/$(1)/6_route.odb

$(BUILD)/$(1)/7_eco.stamp: FORCE | $(BUILD)/$(1)/6_route.odb
	@$$(stamp) $$@ --files $(BUILD)/$(1)/6_route.odb $$($(1)_LATE_INPUTS) flow/7_eco.tcl flow/$(1)/cts.tcl flow/$(1)/route.tcl \
	  $$(wildcard flow/$(1)/shift_rebalance.tcl)
$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.stamp
	@echo "7_eco of $(1)"
	@$$($(1)_CORNER_ENV) $$(call PNR_RUN,$(1)) flow/7_eco.tcl > $(BUILD)/$(1)/logs/7_eco.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/7_eco.log; exit 1)
	@cat $(BUILD)/$(1)/7_eco.summary.rpt

$(BUILD)/$(1)/8_final.stamp: FORCE | $(BUILD)/$(1)/7_eco.odb
	@$$(stamp) $$@ --files $(BUILD)/$(1)/7_eco.odb $$($(1)_LATE_INPUTS) flow/8_final.tcl flow/$(1)/route.tcl
$(BUILD)/$(1)/8_final.odb: $(BUILD)/$(1)/8_final.stamp
	@echo "8_final of $(1)"
	@$$($(1)_CORNER_ENV) $$(call PNR_RUN,$(1)) flow/8_final.tcl > $(BUILD)/$(1)/logs/8_final.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/8_final.log; exit 1)
	@cat $(BUILD)/$(1)/8_final.summary.rpt
$(BUILD)/$(1)/8_final.def $(BUILD)/$(1)/8_final.v: $(BUILD)/$(1)/8_final.odb

# GDS
# The SRAMs have no layout and stay empty cells.
$(BUILD)/$(1)/8_final.gds: $(BUILD)/$(1)/8_final.def scripts/gds_merge.py \
    $$(if $$(filter sme_slice,$(1)),$(PARTITION)/8_final.gds)
	@echo "GDS of $(1)"
	@python3 scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/$(1)/8_final.def \
	  --lefs $(KIT_LEF)/asap7_tech_1x_201209.lef $$(CELL_LEFS) $$(call macro_lefs,$(1)) \
	    $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF)) \
	  --gds $$(CELL_GDS) $$(if $$(filter sme_slice,$(1)),$(PARTITION)/8_final.gds) \
	  --allow-empty 'fake.*' --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1)
	@tail -1 $(BUILD)/$(1)/logs/gds.log

# HAND-OFF VIEWS
# One session a corner for the timing views, and one a mode for the SDC.
$(1)_VIEWS = $(BUILD)/$(1)/views
$(1)_VIEW_FILES = $$($(1)_VIEWS)/$(1).gds $$($(1)_VIEWS)/$(1).lef $$($(1)_VIEWS)/$(1).v \
  $$($(1)_VIEWS)/$(1).spef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_VIEWS)/$(1)_$$(corner).lib) \
  $$(foreach mode,func shift,$$($(1)_VIEWS)/$(1)_$$(mode).sdc) $$($(1)_VIEWS)/$(1)_chains.txt
$(1)_view_env = $$($(1)_ENV) VIEW_DIR=$$($(1)_VIEWS) CELL_LIBS="$$(call cell_libs,$$(1))" \
  MACRO_LIBS="$$(call macro_libs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_VIEWS)/sme_partition_$$(1).lib)"

$$(filter-out %.gds %_chains.txt,$$($(1)_VIEW_FILES)) &: $(BUILD)/$(1)/8_final.odb flow/views.tcl scripts/scan_arcs.py $$($(1)_SDC) \
    $$(if $$(filter sme_slice,$(1)),$$(PARTITION_ROUTED_LIBS) $(PARTITION_VIEWS)/sme_partition_TT.lib)
	@mkdir -p $$($(1)_VIEWS)
	@echo "hand-off views of $(1)"
	@mkdir -p $$($(1)_VIEWS)/timing
	@$$(foreach corner,$$(VIEW_CORNERS),$$(foreach mode,$$(TIMING_MODES_$(1)), \
	  $$(call $(1)_view_env,$$(corner)) CORNER=$$(corner) TIMING_MODE=$$(mode) \
	    TIMING_VIEW=$$($(1)_VIEWS)/timing/$(1)_$$(corner)_$$(mode).lib $$(call PNR_RUN,$(1)) flow/views.tcl \
	  > $(BUILD)/$(1)/logs/views_$$(corner)_$$(mode).log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/views_$$(corner)_$$(mode).log; exit 1);) \
	  python3 scripts/scan_arcs.py --func $$($(1)_VIEWS)/timing/$(1)_$$(corner)_func.lib \
	    $$(if $$(filter shift,$$(TIMING_MODES_$(1))),--shift $$($(1)_VIEWS)/timing/$(1)_$$(corner)_shift.lib) \
	    --out $$($(1)_VIEWS)/$(1)_$$(corner).lib || exit 1;)
	@$$(foreach mode,func shift, \
	  $$(call $(1)_view_env,SS) CORNER=SS MODE=$$(mode) $$(call PNR_RUN,$(1)) flow/views.tcl \
	  > $(BUILD)/$(1)/logs/views_$$(mode).log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/views_$$(mode).log; exit 1);)
$$($(1)_VIEWS)/$(1).gds: $(BUILD)/$(1)/8_final.gds
	@mkdir -p $$($(1)_VIEWS)
	cp $$< $$@

# Scan chains of the final layout
$$($(1)_VIEWS)/$(1)_chains.txt: $(BUILD)/$(1)/8_final.odb scripts/scan_chains.tcl \
    $$(if $$(filter sme_slice,$(1)),$(PARTITION_VIEWS)/sme_partition_chains.txt)
	@mkdir -p $$($(1)_VIEWS) $(BUILD)/$(1)/logs
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CHAIN_FILE=$$@ \
	  PARTITION_CHAINS=$$(if $$(filter sme_slice,$(1)),$(PARTITION_VIEWS)/sme_partition_chains.txt) \
	  $$(call PNR_RUN,$(1)) scripts/scan_chains.tcl > $(BUILD)/$(1)/logs/chains.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/chains.log; exit 1)
	@grep "^chains:" $(BUILD)/$(1)/logs/chains.log

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) views-$(1) signoff-$(1) early-$(1) check-floorplan-$(1) check-flow-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
eco-$(1): $(BUILD)/$(1)/7_eco.odb
final-$(1): $(BUILD)/$(1)/8_final.odb
gds-$(1): $(BUILD)/$(1)/8_final.gds
views-$(1): $$($(1)_VIEW_FILES)

# SIGN-OFF OF ONE LEVEL
SIGNOFF_JOBS ?= 8
signoff-$(1): $(BUILD)/$(1)/8_final.gds $$($(1)_VIEW_FILES) $$(if $$(filter sme_slice,$(1)),$(TOP)/power_sources.toml)
	$$(call SIGNOFF_RUN,$(1)) run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1)

early-$(1): $(BUILD)/$(1)/4_place.def
	$$(call SIGNOFF_RUN,$(1)) run signoff/$(1).toml --early $(BUILD)/$(1)/4_place.def --out $(BUILD)/signoff_early/$(1)

check-floorplan-$(1): $(BUILD)/$(1)/4_place.def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LEFS="$$(CELL_LEFS)" \
	MACRO_LEFS="$$(call macro_lefs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))" \
	$$(VIEW_RUN) scripts/check_floorplan.tcl

check-flow-$(1): $(BUILD)/$(1)/$$(FLOW_STAGE_$(1)).def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$$(FLOW_STAGE_$(1)) CELL_LEFS="$$(CELL_LEFS)" \
	MACRO_LEFS="$$(call macro_lefs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))" \
	$$(VIEW_RUN) scripts/check_flow.tcl

picture-$(1): $(BUILD)/$(1)/4_place.def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LEFS="$$(CELL_LEFS)" \
	MACRO_LEFS="$$(call macro_lefs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))" \
	PICTURE=doc/$(1)_placed.png $$(VIEW_RUN) scripts/picture.tcl

picture-routed-$(1): $(BUILD)/$(1)/8_final.def
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LEFS="$$(CELL_LEFS)" STAGE=8_final \
	MACRO_LEFS="$$(call macro_lefs,$(1)) $$(if $$(filter sme_slice,$(1)),$$(PARTITION_LEF))" \
	PICTURE=doc/$(1)_routed.png $$(VIEW_RUN) scripts/picture.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS FOR THE TOP
# Each corner's timing view is written in a session of its own, from
# constraints without the driving cell, which would add its delay to every arc.
view_env = $(sme_partition_ENV) CORNER=$(1) CELL_LIBS="$(call cell_libs,$(1))" VIEW_SOURCE=$(2) VIEW_DIR=$(3)

$(PARTITION)/synth_view.stamp: FORCE | $(PARTITION)/1_synth.v
	@$(stamp) $@ --files $(PARTITION)/1_synth.v flow/abstract.tcl flow/common.tcl constraints/sme_partition/func.sdc
$(SYNTH_VIEW): $(PARTITION)/synth_view.stamp
	@echo "synthesis view of sme_partition"
	@$(call view_env,SS,1_synth,$(dir $@)) $(call PNR_RUN,sme_partition) flow/abstract.tcl \
	  > $(PARTITION)/logs/synth_view.log 2>&1 || (tail -30 $(PARTITION)/logs/synth_view.log; exit 1)

$(ABSTRACT)/abstract.stamp: FORCE | $(PARTITION)/4_place.odb
	@mkdir -p $(ABSTRACT)
	@$(stamp) $@ --files $(PARTITION)/4_place.odb flow/abstract.tcl constraints/sme_partition/func.sdc \
	  --settings "$(ABSTRACT_CORNERS)"
$(PARTITION_LEF) $(PARTITION_LIBS) &: $(ABSTRACT)/abstract.stamp
	@echo "abstract and timing views of sme_partition"
	@$(foreach corner,$(ABSTRACT_CORNERS), \
	  $(call view_env,$(corner),4_place,$(ABSTRACT)) $(call PNR_RUN,sme_partition) flow/abstract.tcl \
	  > $(PARTITION)/logs/abstract_$(corner).log 2>&1 || (tail -30 $(PARTITION)/logs/abstract_$(corner).log; exit 1);)

# SUPPLY FEED POINTS OF THE TOP
$(TOP)/power_sources.toml: $(TOP)/4_place.def scripts/bump_sources.tcl
	@LEVEL=sme_slice BUILD_DIR=$(TOP) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(call macro_lefs,sme_slice) $(PARTITION_LEF)" \
	$(VIEW_RUN) scripts/bump_sources.tcl > $(TOP)/logs/bump_sources.log 2>&1 \
	  || (tail -20 $(TOP)/logs/bump_sources.log; exit 1)
	@grep "^bumps:" $(TOP)/logs/bump_sources.log
bumps: $(TOP)/power_sources.toml

# TARGETS OVER BOTH LEVELS
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
eco: $(foreach level,$(LEVELS),eco-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
views: $(foreach level,$(LEVELS),views-$(level))

# WHOLE SIGN-OFF
# The top's sign-off waits for the partition's, because its check of levels
# reads the partition's run. Every lane runs to its end when another fails.
SIGNOFF_SCRIPTS = check-floorplan check-flow equiv scan-sim fourstate targets flat-timing windows
SIGNOFF_STATUS = $(BUILD)/signoff_status
record_status = echo $$? > $(SIGNOFF_STATUS)/$(1)

.PHONY: signoff-lane-partition signoff-lane-top signoff-lane-checks signoff-top-build
signoff-top-build: $(TOP)/8_final.gds $(sme_slice_VIEW_FILES) $(TOP)/power_sources.toml

signoff-lane-partition: $(PARTITION)/8_final.gds $(sme_partition_VIEW_FILES)
	@mkdir -p $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory signoff-sme_partition; $(call record_status,sme_partition)

signoff-lane-top: signoff-lane-partition signoff-top-build
	@mkdir -p $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory signoff-sme_slice CPUS_sme_slice=$(CPUS_sme_partition); \
	  $(call record_status,sme_slice)

signoff-lane-checks: signoff-top-build
	@mkdir -p $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory -j 1 -k $(SIGNOFF_SCRIPTS) WINDOW_CPUS=$(CPUS_sme_slice); \
	  $(call record_status,checks)

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory -k -j 3 signoff-lane-top signoff-lane-checks
	-@$(MAKE) --no-print-directory ir-table; $(call record_status,ir-table)
	@status=0; for part in sme_partition sme_slice checks ir-table; do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "signoff part $$part: exit $$result"; test "$$result" = 0 || status=1; \
	done; exit $$status
abstract: $(PARTITION_LEF)
early: $(foreach level,$(LEVELS),early-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
check-flow: $(foreach level,$(LEVELS),check-flow-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))

# CELL COUNTS AT FOUR AND FIVE GROUPS
counts: | $(SRAM_LIBS)
	@mkdir -p $(BUILD)/counts
	$(foreach groups,4 5, \
	  SYNTH_TOP=sme_partition SYNTH_OUT=$(BUILD)/counts/groups_$(groups) \
	  SYNTH_FILES="$(FILES_sme_partition)" SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" \
	  SYNTH_MACRO_LIBS="$(call macro_libs,sme_partition)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOX="" SYNTH_PARAMS="N_GROUPS=$(groups)" SYNTH_SDC=constraints/sme_partition/func.sdc \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  $(call SYNTH_RUN,sme_partition) > $(BUILD)/counts/groups_$(groups).log 2>&1 \
	  || (tail -20 $(BUILD)/counts/groups_$(groups).log; exit 1);)
	@for groups in 4 5; do echo "N_GROUPS $$groups:"; head -4 $(BUILD)/counts/groups_$$groups/1_synth.results.rpt; done

ci:
	scripts/ci_steps.sh

FORCE:

print-%:
	@echo $($*)

# CHECKS THAT SIGN-OFF DOES NOT MAKE
include scripts/checks.mk
include tests/formal/formal.mk
