include tools/checks.mk

.PHONY: scan-sim fourstate equiv targets

# NETLIST OF THE LAST LAYOUT STAGE
CHECK_STAGE ?=
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
check_lefs = CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(call macro_lefs,$(1)) $(if $(filter sme_slice,$(1)),$(PARTITION_LEF))"
check_dir = $(BUILD)/$(1)/checks
layout_def = $(BUILD)/$(1)/$(or $(CHECK_STAGE),$(FLOW_STAGE_$(1))).def
require = @test -s $(1) || (echo "checks: $(1) is missing"; exit 1)

define check_netlist
	$(call require,$(call layout_def,$(1)))
	@mkdir -p $(call check_dir,$(1))
	@$(call check_lefs,$(1)) LAYOUT_DEF=$(call layout_def,$(1)) NETLIST=$(call check_dir,$(1))/$(1).v \
	  $(VIEW_RUN) scripts/scan_shift.tcl > $(call check_dir,$(1))/netlist.log 2>&1 \
	  || (tail -20 $(call check_dir,$(1))/netlist.log; exit 1)
	@grep "^netlist:" $(call check_dir,$(1))/netlist.log
endef

.PHONY: $(foreach level,$(LEVELS),netlist-$(level))
$(foreach level,$(LEVELS),netlist-$(level)):
	$(call check_netlist,$(@:netlist-%=%))

# SCAN SHIFT
# SCAN_BREAK=chain:flop drops that flop from a copy of the netlist, and
# SCAN_SWAP=chain:flop swaps it with the next one in a copy of the chain file.
SCAN_SEED ?= 1
SCAN_BREAK ?=
SCAN_SWAP ?=
scan_dir = $(call check_dir,$(1))/scan
scan_chain_file = $(BUILD)/$(1)/views/$(1)_chains.txt
scan_chains = $(if $(SCAN_SWAP),$(call scan_dir,$(1))/chains_swapped.txt,$(call scan_chain_file,$(1)))
scan_level_netlist = $(if $(SCAN_BREAK),$(call scan_dir,$(1))/broken.v,$(call check_dir,$(1))/$(1).v)
scan_netlists = $(call scan_level_netlist,$(1)) \
  $(if $(filter sme_slice,$(1)),$(call check_dir,sme_partition)/sme_partition.v)
scan_position = --chain $(word 1,$(subst :, ,$(1))) --flop $(word 2,$(subst :, ,$(1)))

scan-sim-sme_slice: netlist-sme_partition

define scan_rules
.PHONY: scan-sim-$(1)
scan-sim-$(1): netlist-$(1) $$(call scan_chain_file,$(1))
	@mkdir -p $$(call scan_dir,$(1))
	$$(if $$(SCAN_BREAK),python3 tests/scan/break_chain.py netlist --chain-file $$(call scan_chain_file,$(1)) \
	  --netlist $$(call check_dir,$(1))/$(1).v $$(call scan_position,$$(SCAN_BREAK)) --out $$(call scan_dir,$(1))/broken.v)
	$$(if $$(SCAN_SWAP),python3 tests/scan/break_chain.py order --chain-file $$(call scan_chain_file,$(1)) \
	  $$(call scan_position,$$(SCAN_SWAP)) --out $$(call scan_dir,$(1))/chains_swapped.txt)
	python3 tests/scan/scan_bench.py --chains $$(call scan_chains,$(1)) --netlist $$(call scan_netlists,$(1)) \
	  --top $(1) --models $$(CELL_MODELS) --seed $$(SCAN_SEED) --out $$(call scan_dir,$(1))
	@cd $$(call scan_dir,$(1)) && $$(SIM_RUN) $$(call sim_sources,files.f,scan_tb) > sim.log 2>&1; \
	  status=$$$$?; grep -E "^(scan|ERROR)" sim.log | head -20; \
	  test $$$$status -eq 0 && grep -q "^scan shift: PASS" sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))
scan-sim: $(foreach level,$(LEVELS),scan-sim-$(level))

# FOUR-STATE RESET
FOURSTATE_ARGS ?=
fourstate:
	@mkdir -p $(BUILD)/fourstate
	@$(SIM_RUN) $(call SIM_LIBRARY,$(CELL_MODEL_FILES)) $(call sim_sources_beside,tests/fourstate/fourstate.f,fourstate_tb) \
	  $(FOURSTATE_ARGS) > $(BUILD)/fourstate/sim.log 2>&1; status=$$?; \
	  grep -E "^(fourstate|ERROR)" $(BUILD)/fourstate/sim.log | head -12; \
	  test $$status -eq 0 && grep -q "^fourstate: PASS" $(BUILD)/fourstate/sim.log

# EQUIVALENCE
# The scan outputs come off both sides, because the RTL ties them low. The
# checker refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
EQUIV_BLACKBOX_sme_partition =
EQUIV_BLACKBOX_sme_slice = sme_partition
equiv_dir = $(realpath $(BUILD))/$(1)/equiv
equiv_libs = $(abspath $(CELL_LIBS_SS) $(call macro_libs,$(1)))

define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): netlist-$(1)
	@rm -rf $$(call equiv_dir,$(1)) && mkdir -p $$(call equiv_dir,$(1))/rtl/in $$(call equiv_dir,$(1))/layout/in

	@# RTL against the synthesized netlist, guided by the stages of synthesis
	@$$(EQUIV_REF) --top $(1) $$(call equiv_ref_options,$$(call equiv_libs,$(1)),$$(EQUIV_BLACKBOX_$(1)),) \
	  --findings $$(call equiv_dir,$(1))/rtl/in/ref.findings -o $$(call equiv_dir,$(1))/rtl/in/ref.v $$(FILES_$(1)) \
	  > $$(call equiv_dir,$(1))/rtl/ref.log 2>&1 || (tail -20 $$(call equiv_dir,$(1))/rtl/ref.log; exit 1)
	@cp $(BUILD)/$(1)/1_synth.v $$(call equiv_dir,$(1))/rtl/in/net.v
	@cp -r $(BUILD)/$(1)/stages $$(call equiv_dir,$(1))/rtl/in/stages
	@# The top's stages name the partition, which only the boxes file defines.
	@if test -s $$(call equiv_dir,$(1))/rtl/in/ref.v.boxes; then \
	  for stage in $$(call equiv_dir,$(1))/rtl/in/stages/*.v; do \
	    grep -q '^module sme_partition' $$$$stage || cat $$(call equiv_dir,$(1))/rtl/in/ref.v.boxes >> $$$$stage; \
	  done; \
	fi
	@$$(call equiv_job,$(1),$$(call equiv_libs,$(1))) > $$(call equiv_dir,$(1))/rtl/job.yaml
	@cd $$(call equiv_dir,$(1))/rtl && $$(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$$$?; \
	  $$(call equiv_summary,run.log); \
	  echo "equivalence of $(1), RTL and synthesis: exit $$$$status"; test $$$$status -eq 0

	@# Synthesized netlist against the layout's, scan outputs taken off both
	@python3 scripts/equiv.py $(BUILD)/$(1)/1_synth.v --top $(1) --remove-port scan_out \
	  --out $$(call equiv_dir,$(1))/layout/in/ref.v
	@python3 scripts/equiv.py $$(call check_dir,$(1))/$(1).v --top $(1) --remove-port scan_out \
	  --out $$(call equiv_dir,$(1))/layout/in/net.v
	@cp $$(call equiv_dir,$(1))/rtl/in/ref.v.boxes $$(call equiv_dir,$(1))/layout/in/ref.v.boxes
	@$$(call equiv_job,$(1).layout,$$(call equiv_libs,$(1))) > $$(call equiv_dir,$(1))/layout/job.yaml
	@cd $$(call equiv_dir,$(1))/layout && $$(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$$$?; \
	  $$(call equiv_summary,run.log); \
	  echo "equivalence of $(1), synthesis and layout: exit $$$$status"; test $$$$status -eq 0
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
define targets_rules
.PHONY: targets-$(1)
targets-$(1):
	$$(call require,$$(call layout_def,$(1)))
	@mkdir -p $$(call check_dir,$(1))
	@$$(call check_lefs,$(1)) LEVEL=$(1) LAYOUT_DEF=$$(call layout_def,$(1)) \
	  TARGETS_REPORT=$$(call check_dir,$(1))/targets.rpt \
	  $$(VIEW_RUN) scripts/targets.tcl > $$(call check_dir,$(1))/targets.log 2>&1; status=$$$$?; \
	  grep -E "^(PASS|FAIL|targets:|Error)" $$(call check_dir,$(1))/targets.log | grep -v "chain_[0-9]" ; \
	  grep -E "^FAIL +chain_[0-9]" $$(call check_dir,$(1))/targets.log; test $$$$status -eq 0
endef
$(foreach level,$(LEVELS),$(eval $(call targets_rules,$(level))))
targets: $(foreach level,$(LEVELS),targets-$(level))
	python3 scripts/targets.py --partition $(call check_dir,sme_partition)/targets.rpt \
	  --top $(call check_dir,sme_slice)/targets.rpt

# FLAT TIMING
FLAT_DIR = $(BUILD)/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_TOP_NETLIST ?= $(TOP)/8_final.v
FLAT_TOP_SPEF ?= $(TOP)/views/sme_slice.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION)/8_final.v
FLAT_PARTITION_SPEF ?= $(PARTITION)/views/sme_partition.spef
flat_references = $(FLAT_DIR)/references_$(1)_$(2).tcl
flat_session = rm -f $(flat_references); \
  MODE=$(1) OUT=$(flat_references) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  LIBS="$(CELL_LIBS_$(2)) $(SRAM_LIBS) $(PARTITION_VIEWS)/sme_partition_$(2).lib" \
  $(call PNR_RUN,sme_slice) scripts/top_references.tcl > $(FLAT_DIR)/references_$(1)_$(2).log 2>&1; \
  MODE=$(1) CORNER=$(2) REPORT_DIR=$(FLAT_DIR)/$(1)_$(2) SDC=constraints/sme_slice/$(1).sdc \
  LIBS="$(CELL_LIBS_$(2)) $(SRAM_LIBS)" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  TOP_REFERENCES=$(flat_references) \
  $(call PNR_RUN,sme_slice) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
  echo $$? > $(FLAT_DIR)/$(1)_$(2).status
flat_runs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing
flat-timing: THREADS = 1
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run).status)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),($(call flat_session,$(mode),$(corner))) &)) wait
	@status=0; for run in $(flat_runs); do \
	  grep -hE "^(reference|Error)" $(FLAT_DIR)/references_$$run.log; \
	  grep -E "^(PASS|FAIL|crossing|hit path|flat timing)" $(FLAT_DIR)/$$run.log; \
	  test "$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null)" = 0 || status=1; \
	done; exit $$status

# SHIFT WINDOWS
# The top's runs read each partition's power from the partition's run of the
# same phase, so the partition goes first.
WINDOW_DIR = $(BUILD)/windows
WINDOW_PHASES = 0 1 2 3
WINDOW_RAILS = VDD VSS
WINDOW_CPUS ?= 0-3
window_runs = $(foreach phase,$(WINDOW_PHASES),window-$(1)-p$(phase))

define window_rules
.PHONY: window-$(1)-p$(2)
window-$(1)-p$(2):
	@mkdir -p $(WINDOW_DIR)
	$(if $(filter sme_slice,$(1)),@jq -r '"[power]\nmacro_mw.sme_partition = \(.figures.power_mw)"' \
	  $(WINDOW_DIR)/sme_partition_p$(2)/report.json > $(WINDOW_DIR)/sme_partition_p$(2).power.toml)
	-@taskset -c $(WINDOW_CPUS) signoff run signoff/$(1)_window.toml -D phase=$(2) -j 2 --only power,ir \
	  --out $(WINDOW_DIR)/$(1)_p$(2) > $(WINDOW_DIR)/$(1)_p$(2).log 2>&1; tail -n 1 $(WINDOW_DIR)/$(1)_p$(2).log
endef
$(foreach level,$(LEVELS),$(foreach phase,$(WINDOW_PHASES),$(eval $(call window_rules,$(level),$(phase)))))

# A rail passes only where its report holds a passing drop item. The phase
# groups are equal within 5%, so a window whose registers draw less than half
# of the level's busiest window did not shift, and fails whatever its drop.
window_figure = jq -r '.figures.$(1) // empty | . * 1000 | round / 1000'
window_drop = jq -r --arg rail $(1) '.checks.ir.items[]? | select(.name == "drop/" + $$rail) \
  | "\(.text | split(" ")[0]) \(.text | capture("at most (?<limit>[0-9.]+)").limit) \(.status)"'

.PHONY: windows windows-table
windows:
	@$(MAKE) --no-print-directory -j 2 $(call window_runs,sme_partition)
	@$(MAKE) --no-print-directory -j 2 $(call window_runs,sme_slice)
	@$(MAKE) --no-print-directory windows-table

windows-table:
	@printf "%-14s %-6s %9s %9s %-5s %9s %6s  %s\n" level phase power_mW flops_mW rail drop_pct limit verdict
	@status=0; for level in $(LEVELS); do \
	  busiest=$$(for phase in $(WINDOW_PHASES); do \
	    $(call window_figure,sequential_power_mw) $(WINDOW_DIR)/$${level}_p$${phase}/report.json 2>/dev/null; \
	  done | sort -g | tail -n 1); \
	  for phase in $(WINDOW_PHASES); do \
	    report=$(WINDOW_DIR)/$${level}_p$${phase}/report.json; \
	    power=$$($(call window_figure,power_mw) $$report 2>/dev/null); \
	    flops=$$($(call window_figure,sequential_power_mw) $$report 2>/dev/null); \
	    shifted=$$(awk -v flops="$${flops:-0}" -v busiest="$${busiest:-0}" 'BEGIN { print (flops > 0 && 2 * flops >= busiest) }'); \
	    for rail in $(WINDOW_RAILS); do \
	      set -- $$($(call window_drop,$$rail) $$report 2>/dev/null); \
	      verdict=$$(test "$$3" = pass && echo PASS || echo FAIL); \
	      test $$shifted = 1 || verdict="FAIL (no shift)"; \
	      test "$$verdict" = PASS || status=1; \
	      printf "%-14s %-6s %9s %9s %-5s %9s %6s  %s\n" $$level p$$phase "$${power:--}" "$${flops:--}" $$rail \
	        "$${1:--}" "$${2:--}" "$$verdict"; \
	    done; \
	  done; \
	done; exit $$status

# IR TABLE
IR_TABLE = doc/ir_drop.rst
IR_SCALE = 1.25
IR_SLICE_LIMIT_PCT = 3
ir_runs = $(BUILD)/signoff/$(1) $(foreach phase,$(WINDOW_PHASES),$(WINDOW_DIR)/$(1)_p$(phase))

.PHONY: ir-table
ir-table:
	python3 scripts/ir_table.py --level partition $(call ir_runs,sme_partition) --level top $(call ir_runs,sme_slice) \
	  --scale $(IR_SCALE) --slice-limit $(IR_SLICE_LIMIT_PCT) --out $(IR_TABLE)

# IR DROP OF ONE SHIFT WINDOW
# Registers start at 0, as in the sign-off command's own simulation, so that
# the two agree on the other phases.
IR_WINDOW_FROM_NS = 52.87
IR_WINDOW_TO_NS = 552.87
IR_WINDOW_VCD ?=
IR_SUPPLY_V = 0.7
ir_window_dir = $(call check_dir,sme_partition)/ir_window_p$(1)
ir_window_vcd = $(or $(IR_WINDOW_VCD),$(call ir_window_dir,$(1))/window.vcd)
IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/sme_partition.limits.toml)

define ir_window_rules
.PHONY: ir-window-activity$(1) ir-window$(1)
ir-window-activity$(1):
	@mkdir -p $$(call ir_window_dir,$(1))
	@python3 tests/ir_window/activity_files.py --netlist $(PARTITION)/$$(or $$(CHECK_STAGE),$$(FLOW_STAGE_sme_partition)).v \
	  --design designs/sme_partition.json --models $$(CELL_MODELS) --macro-model tb/sram/fakeram7_64x256.sv \
	  --out $$(call ir_window_dir,$(1))
	@cd $$(call ir_window_dir,$(1)) && $$(SIM_RUN) $$(call SIM_ZERO_START,sme_partition) $$(call sim_sources,files.f,sme_tb) \
	  +test=shift +phase=$(1) +window_vcd=window.vcd +window_from_ns=$$(IR_WINDOW_FROM_NS) +window_to_ns=$$(IR_WINDOW_TO_NS) \
	  > sim.log 2>&1; status=$$$$?; grep -E "^(FIGURE|window dump|BENCH FAIL|ERROR)" sim.log; test $$$$status -eq 0
	@grep -q "^FIGURE shift_start_ns $$(IR_WINDOW_FROM_NS)0*$$$$" $$(call ir_window_dir,$(1))/sim.log \
	  || (echo "ir window: the bench's shift does not start at $$(IR_WINDOW_FROM_NS) ns"; exit 1)

ir-window$(1): $$(if $$(IR_WINDOW_VCD),,ir-window-activity$(1))
	$$(call require,$$(call layout_def,sme_partition))
	@$$(call check_lefs,sme_partition) LIBS="$$(call cell_libs,TT) $$(call macro_libs,sme_partition)" \
	  LAYOUT_DEF=$$(call layout_def,sme_partition) SPEF=$(PARTITION)/$$(or $$(CHECK_STAGE),$$(FLOW_STAGE_sme_partition)).spef \
	  VCD=$$(call ir_window_vcd,$(1)) VCD_SCOPE=sme_tb/dut/u_part0 PHASE=$(1) SUPPLY_V=$$(IR_SUPPLY_V) \
	  IR_LIMIT_PCT=$$(IR_LIMIT_PCT) REPORT_DIR=$$(call ir_window_dir,$(1)) \
	  $$(call PNR_RUN,sme_partition) scripts/ir_window.tcl > $$(call ir_window_dir,$(1))/ir.log 2>&1; status=$$$$?; \
	  grep -E "^(PASS|FAIL)|^Error|^\[ERROR" $$(call ir_window_dir,$(1))/ir.log; test $$$$status -eq 0
endef
$(foreach phase,0 1 2 3,$(eval $(call ir_window_rules,$(phase))))

# IR DROP OF ONE SHIFT WINDOW AT THE TOP
# Each partition draws that window's partition power, from the sign-off
# command's partition runs for phases 0 to 2 and from make ir-window3 for
# phase 3, which the command does not shift. A phase 3 figure counts only
# where that check saw its clock mux toggle.
IR_WINDOW_TOP_VCD ?=
IR_TOP_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/sme_slice.limits.toml)
ir_window_top_dir = $(call check_dir,sme_slice)/ir_window_top_p$(1)
ir_window_top_vcd = $(or $(IR_WINDOW_TOP_VCD),$(call ir_window_top_dir,$(1))/window.vcd)
ir_window_top_stage = $(TOP)/$(or $(CHECK_STAGE),$(FLOW_STAGE_sme_slice))
ir_window_partition_netlist = $(PARTITION)/$(or $(CHECK_STAGE),$(FLOW_STAGE_sme_partition)).v
ir_window_partition_power = $(if $(filter 3,$(1)),$(call ir_window_dir,3)/power.rpt,$(WINDOW_DIR)/sme_partition_p$(1)/report.json)
ir_window_partition_mw = $(if $(filter 3,$(1)), \
  grep -q "^PASS shift phase 3 clock mux" $(call ir_window_dir,3)/ir.log \
    && awk '$$1 == "Total" { print $$5 * 1000 }' $(call ir_window_dir,3)/power.rpt, \
  jq -r '.figures.power_mw // empty' $(WINDOW_DIR)/sme_partition_p$(1)/report.json)
SRAM_MODELS = $(foreach ram,$(SRAMS),tb/sram/$(ram).sv)

define ir_window_top_rules
.PHONY: ir-window-top-activity$(1) ir-window-top$(1)
ir-window-top-activity$(1):
	$$(call require,$$(ir_window_top_stage).v)
	$$(call require,$$(ir_window_partition_netlist))
	@mkdir -p $$(call ir_window_top_dir,$(1))
	@python3 tests/ir_window/activity_files.py --top sme_slice --design design.json \
	  --netlist $$(ir_window_top_stage).v $$(ir_window_partition_netlist) \
	  --models $$(CELL_MODELS) --macro-model $$(SRAM_MODELS) --out $$(call ir_window_top_dir,$(1))
	@cd $$(call ir_window_top_dir,$(1)) && $$(SIM_RUN) $$(call SIM_ZERO_START,sme_slice) $$(call sim_sources,files.f,sme_tb) \
	  +test=shift +phase=$(1) +window_level=sme_slice +window_vcd=window.vcd \
	  +window_from_ns=$$(IR_WINDOW_FROM_NS) +window_to_ns=$$(IR_WINDOW_TO_NS) \
	  > sim.log 2>&1; status=$$$$?; grep -E "^(FIGURE|window dump|BENCH FAIL|ERROR)" sim.log; test $$$$status -eq 0
	@grep -q "^FIGURE shift_start_ns $$(IR_WINDOW_FROM_NS)0*$$$$" $$(call ir_window_top_dir,$(1))/sim.log \
	  || (echo "ir window top: the bench's shift does not start at $$(IR_WINDOW_FROM_NS) ns"; exit 1)
	@# The flop models' 10 ps output delay moves s_axis_tready just after a
	@# core edge, which the bench takes for a path from the inputs. That one
	@# message is let through, and any other failure of the bench fails the run.
	@! grep "^BENCH FAIL" $$(call ir_window_top_dir,$(1))/sim.log | grep -qv "s_axis_tready changed 0.010 ns after a core edge" \
	  || (echo "ir window top: the bench failed before the window ended"; exit 1)

ir-window-top$(1): $$(if $$(IR_WINDOW_TOP_VCD),,ir-window-top-activity$(1))
	$$(call require,$$(call layout_def,sme_slice))
	$$(call require,$$(ir_window_top_stage).spef)
	$$(call require,$$(call ir_window_partition_power,$(1)))
	$$(call require,$(TOP)/power_sources.toml)
	@mkdir -p $$(call ir_window_top_dir,$(1))
	@power=$$$$($$(call ir_window_partition_mw,$(1))); \
	  test -n "$$$$power" || { echo "FAIL ir window top: no shifted partition power in $$(call ir_window_partition_power,$(1))"; exit 1; }; \
	  $$(call check_lefs,sme_slice) \
	  LIBS="$$(call cell_libs,TT) $$(call macro_libs,sme_slice) $$(PARTITION_VIEWS)/sme_partition_TT.lib" \
	  LAYOUT_DEF=$$(call layout_def,sme_slice) SPEF=$$(ir_window_top_stage).spef \
	  VCD=$$(call ir_window_top_vcd,$(1)) VCD_SCOPE=sme_tb/dut PHASE=$(1) SUPPLY_V=$$(IR_SUPPLY_V) \
	  PARTITION_MW=$$$$power PARTITION_MW_FROM=$$(call ir_window_partition_power,$(1)) \
	  FEED_POINTS=$(TOP)/power_sources.toml IR_LIMIT_PCT=$$(IR_TOP_LIMIT_PCT) REPORT_DIR=$$(call ir_window_top_dir,$(1)) \
	  $$(call PNR_RUN,sme_slice) scripts/ir_window_top.tcl > $$(call ir_window_top_dir,$(1))/ir.log 2>&1; status=$$$$?; \
	  grep -E "^(PASS|FAIL|power phase)|^Error|^\[ERROR" $$(call ir_window_top_dir,$(1))/ir.log; test $$$$status -eq 0
endef
$(foreach phase,0 1 2 3,$(eval $(call ir_window_top_rules,$(phase))))
