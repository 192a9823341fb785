# -----------------------------------------------------------------------------
# Makefile : Duskwing physical flow, stage by stage per level
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD_ROOT   ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
THREADS      ?= 4

PARTITIONS   := canceller_slice reference_path
LEVELS       := $(PARTITIONS)

include $(addprefix flow/,$(addsuffix .mk,$(PARTITIONS)))

# =============================================================================
# Shared settings
# =============================================================================

CLOCK_PERIOD_PS := 904.22
FLOW_SCRIPTS    := flow/platform.tcl

export PLATFORM_DIR THREADS PYTHON_EXE FLOW_HOME

# A stage reruns when the hash of its inputs and settings changes, never on
# dates alone: the stamp is rewritten only when its text differs.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Run one step into its log and keep its wall time
define run
	@mkdir -p $(BUILD_ROOT)/$*/logs
	@echo "[$*] $(1)"
	@start=$$(date +%s); \
	  if ! ( $(2) ) > $(BUILD_ROOT)/$*/logs/$(1).log 2>&1; then \
	    tail -n 40 $(BUILD_ROOT)/$*/logs/$(1).log; exit 1; \
	  fi; \
	  echo "$$(( $$(date +%s) - start ))" > $(BUILD_ROOT)/$*/logs/$(1).seconds
endef

define level_environment
LEVEL=$* DESIGN=$($*_TOP) BUILD=$(BUILD_ROOT)/$* MACROS="$($*_MACROS)" \
  ROUTING_TOP=$(or $($*_ROUTING_TOP),M5) VIEW_LIBS_SS="$($*_VIEW_LIBS_SS)" \
  VIEW_LIBS_FF="$($*_VIEW_LIBS_FF)" VIEW_LEFS="$($*_LEFS)" VIEW_GDS="$($*_GDS)"
endef

check_level = $(if $($*_TOP),,$(error no settings for level $*: flow/$*.mk or flow/top/top.mk))

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE place ci signoff $(addprefix global-,$(PARTITIONS)) $(addprefix check-floorplan-,$(PARTITIONS))

# =============================================================================
# Synthesis
# =============================================================================

$(BUILD_ROOT)/%/stamps/synth.sha: FORCE
	$(check_level)
	$(call stamp,$($*_RTL) flow/synth.tcl,$($*_TOP) $($*_MACROS) $($*_ABC_TARGET))

$(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/stamps/synth.sha
	$(call run,1_synth,$(level_environment) RTL="$($*_RTL)" \
	  ABC_TARGET_PS=$($*_ABC_TARGET) yosys -c flow/synth.tcl)

# =============================================================================
# Floorplan, scan replacement, power grid
# =============================================================================

$(BUILD_ROOT)/%/stamps/floorplan.sha: $(BUILD_ROOT)/%/1_synth.v FORCE
	$(check_level)
	$(call stamp,$< flow/floorplan.py flow/scan.py flow/pdn.tcl $(FLOW_SCRIPTS), \
	  $($*_DIE) $($*_MACRO_PLACE) $($*_MACRO_HALO) $($*_PIN_CHANNEL) $($*_PINS))

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/stamps/floorplan.sha
	$(call run,2_1_floorplan,$(level_environment) DIE="$($*_DIE)" \
	  MACRO_PLACE="$($*_MACRO_PLACE)" MACRO_HALO=$($*_MACRO_HALO) \
	  PIN_CHANNEL=$($*_PIN_CHANNEL) PINS="$($*_PINS)" \
	  openroad -python -no_splash -exit flow/floorplan.py)
	$(call run,2_2_scan,$(level_environment) \
	  openroad -python -no_splash -exit flow/scan.py replace)
	$(call run,2_3_pdn,$(level_environment) \
	  openroad -no_splash -no_init -exit flow/pdn.tcl)

# =============================================================================
# Global placement, scan stitching, constraint checks
# =============================================================================

$(BUILD_ROOT)/%/stamps/global.sha: $(BUILD_ROOT)/%/2_floorplan.odb FORCE
	$(check_level)
	$(call stamp,$< flow/place_global.tcl flow/scan.py flow/check_constraints.tcl \
	  $(FLOW_SCRIPTS) $(wildcard constraints/$*.*.sdc),$($*_PLACE_DENSITY))

$(BUILD_ROOT)/%/3_2_stitch.odb: $(BUILD_ROOT)/%/stamps/global.sha
	$(call run,3_1_global,$(level_environment) PLACE_DENSITY=$($*_PLACE_DENSITY) \
	  openroad -no_splash -no_init -exit flow/place_global.tcl)
	$(call run,3_2_stitch,$(level_environment) \
	  openroad -python -no_splash -exit flow/scan.py stitch)
	$(call run,3_3_check_func,$(level_environment) MODE=func \
	  openroad -no_splash -no_init -exit flow/check_constraints.tcl)
	$(call run,3_4_check_shift,$(level_environment) MODE=shift \
	  openroad -no_splash -no_init -exit flow/check_constraints.tcl)

# =============================================================================
# Repair and legalization
# =============================================================================

$(BUILD_ROOT)/%/stamps/detail.sha: $(BUILD_ROOT)/%/3_2_stitch.odb FORCE
	$(check_level)
	$(call stamp,$< flow/place_detail.tcl $(FLOW_SCRIPTS) constraints/$*.func.sdc,)

$(BUILD_ROOT)/%/3_place.odb: $(BUILD_ROOT)/%/stamps/detail.sha
	$(call run,3_5_detail,$(level_environment) \
	  openroad -no_splash -no_init -exit flow/place_detail.tcl)

# =============================================================================
# Placed timing and picture
# =============================================================================

$(BUILD_ROOT)/%/stamps/report.sha: $(BUILD_ROOT)/%/3_place.odb FORCE
	$(check_level)
	$(call stamp,$< flow/report.tcl flow/picture.py $(FLOW_SCRIPTS) \
	  $(wildcard constraints/$*.*.sdc),)

$(BUILD_ROOT)/%/reports/3_place.func.timing.txt: $(BUILD_ROOT)/%/stamps/report.sha
	$(call run,3_6_report_func,$(level_environment) MODE=func \
	  openroad -no_splash -no_init -exit flow/report.tcl)
	$(call run,3_7_report_shift,$(level_environment) MODE=shift \
	  openroad -no_splash -no_init -exit flow/report.tcl)
	$(call run,3_8_picture,$(level_environment) $(PYTHON_EXE) flow/picture.py)

# =============================================================================
# Clock tree
# =============================================================================

$(BUILD_ROOT)/%/stamps/cts.sha: $(BUILD_ROOT)/%/3_place.odb FORCE
	$(check_level)
	$(call stamp,$< flow/cts.tcl $(FLOW_SCRIPTS) constraints/$*.func.sdc,$($*_GATE_BALANCE) $($*_GATE_TARGET))

$(BUILD_ROOT)/%/4_cts.odb: $(BUILD_ROOT)/%/stamps/cts.sha
	$(call run,4_cts,$(level_environment) THREADS=$($*_ROUTE_THREADS) GATE_BALANCE=$(or $($*_GATE_BALANCE),0) \
	  GATE_TARGET=$(or $($*_GATE_TARGET),mean) \
	  openroad -no_splash -no_init -exit flow/cts.tcl)

# =============================================================================
# Routing
# =============================================================================

$(BUILD_ROOT)/%/stamps/global_route.sha: $(BUILD_ROOT)/%/4_cts.odb FORCE
	$(check_level)
	$(call stamp,$< flow/global_route.tcl $(FLOW_SCRIPTS) constraints/$*.func.sdc,$($*_GRT_REPAIR))

$(BUILD_ROOT)/%/5_1_grt.odb: $(BUILD_ROOT)/%/stamps/global_route.sha
	$(call run,5_1_global_route,$(level_environment) THREADS=$($*_ROUTE_THREADS) GRT_REPAIR=$(or $($*_GRT_REPAIR),1) \
	  openroad -no_splash -no_init -exit flow/global_route.tcl)

$(BUILD_ROOT)/%/stamps/detail_route.sha: $(BUILD_ROOT)/%/5_1_grt.odb FORCE
	$(check_level)
	$(call stamp,$< flow/detail_route.tcl $(FLOW_SCRIPTS),)

$(BUILD_ROOT)/%/5_2_route.odb: $(BUILD_ROOT)/%/stamps/detail_route.sha
	$(call run,5_2_detail_route,$(level_environment) THREADS=$($*_ROUTE_THREADS) \
	  openroad -no_splash -no_init -exit flow/detail_route.tcl)

# =============================================================================
# Timing ECO on the routed database
# =============================================================================

$(BUILD_ROOT)/%/stamps/eco.sha: $(BUILD_ROOT)/%/5_2_route.odb FORCE
	$(check_level)
	$(call stamp,$< flow/eco.tcl $(FLOW_SCRIPTS) constraints/$*.func.sdc,$($*_ECO_REPAIR))

# A clean block's database is copied with its old date, so the ECO stages
# date their output themselves.
$(BUILD_ROOT)/%/5_3_eco.odb: $(BUILD_ROOT)/%/stamps/eco.sha
	$(call run,5_3_eco,$(level_environment) THREADS=$($*_ROUTE_THREADS) ECO_REPAIR=$(or $($*_ECO_REPAIR),1) \
	  openroad -no_splash -no_init -exit flow/eco.tcl)
	@touch $@

$(BUILD_ROOT)/%/stamps/eco_round.sha: $(BUILD_ROOT)/%/5_3_eco.odb FORCE
	$(check_level)
	$(call stamp,$< flow/eco_round.tcl $(FLOW_SCRIPTS) constraints/$*.func.sdc,$($*_ECO_ROUND_REPAIR) two rounds)

# The round runs twice, the second on the parasitics of the first one's
# route. After one round the slice's route left one hold path at -0.1 ps
# (run P22).
eco_round = $(level_environment) THREADS=$($*_ROUTE_THREADS) ECO_REPAIR=$(or $($*_ECO_ROUND_REPAIR),1) \
  ECO_CORNERS="SS FF" openroad -no_splash -no_init -exit flow/eco_round.tcl

$(BUILD_ROOT)/%/5_4_eco.odb: $(BUILD_ROOT)/%/stamps/eco_round.sha
	$(call run,5_4_eco_round,ECO_FROM=5_3_eco ECO_ROUND=5_4_first ECO_EXTRACT=1 $(eco_round))
	$(call run,5_5_eco_round,ECO_FROM=5_4_first ECO_ROUND=5_4_eco ECO_EXTRACT=0 $(eco_round))
	@touch $@

# =============================================================================
# Fill, netlist, parasitics and GDS
# =============================================================================

$(BUILD_ROOT)/%/stamps/final.sha: $(BUILD_ROOT)/%/5_4_eco.odb FORCE
	$(check_level)
	$(call stamp,$< flow/port_clock.tcl flow/final.tcl flow/gds.sh flow/layout_picture.py $(FLOW_SCRIPTS),)

$(BUILD_ROOT)/%/6_final.odb: $(BUILD_ROOT)/%/stamps/final.sha
	$(call run,6_0_port_clock,$(level_environment) \
	  openroad -no_splash -no_init -exit flow/port_clock.tcl)
	$(call run,6_1_final,$(level_environment) THREADS=$($*_ROUTE_THREADS) \
	  openroad -no_splash -no_init -exit flow/final.tcl)
	$(call run,6_2_gds,$(level_environment) flow/gds.sh)
	$(call run,6_3_picture,$(level_environment) $(PYTHON_EXE) flow/layout_picture.py)
	$(if $(filter M7,$($*_ROUTING_TOP)),$(call run,6_4_bus_picture,$(level_environment) PICTURE=6_final_buses \
	  $(PYTHON_EXE) flow/layout_picture.py))

# =============================================================================
# Routed timing
# =============================================================================

# One session for each mode and corner, so that no clock's latency mixes
# corners
final_report = $(level_environment) THREADS=$($*_ROUTE_THREADS) MODE=$(1) CORNER=$(2) \
  openroad -no_splash -no_init -exit flow/final_report.tcl

$(BUILD_ROOT)/%/stamps/final_report.sha: $(BUILD_ROOT)/%/6_final.odb FORCE
	$(check_level)
	$(call stamp,$< $(BUILD_ROOT)/$*/6_final.spef $($*_VIEW_LIBS_SS) $($*_VIEW_LIBS_FF) flow/final_report.tcl \
	  $(FLOW_SCRIPTS) $(wildcard constraints/$*.*.sdc),func shift SS FF)

$(BUILD_ROOT)/%/reports/6_final.func.SS.timing.txt: $(BUILD_ROOT)/%/stamps/final_report.sha
	$(call run,6_5_report_func_SS,$(call final_report,func,SS))
	$(call run,6_6_report_func_FF,$(call final_report,func,FF))
	$(call run,6_7_report_shift_SS,$(call final_report,shift,SS))
	$(call run,6_8_report_shift_FF,$(call final_report,shift,FF))

# =============================================================================
# Floorplan and scan targets
# =============================================================================

# The latest placed database, or FLOORPLAN_ODB when given
latest_placed = $(or $(FLOORPLAN_ODB),$(shell ls -t $(BUILD_ROOT)/$*/3_place.odb \
  $(BUILD_ROOT)/$*/3_2_stitch.odb 2>/dev/null | head -n 1))

$(addprefix check-floorplan-,$(PARTITIONS)): check-floorplan-%:
	@test -n "$(latest_placed)" || { echo "[$*] no placed database in $(BUILD_ROOT)/$*"; exit 1; }
	$(level_environment) MACRO_PLACE="$($*_MACRO_PLACE)" MACRO_HALO=$($*_MACRO_HALO) \
	  PINS="$($*_PINS)" openroad -python -no_splash -exit scripts/check_floorplan.py $(latest_placed)

# =============================================================================
# Level targets
# =============================================================================

-include flow/top/top.mk

ifeq ($(wildcard flow/top/top.mk),)
synth-duskwing floorplan-duskwing place-duskwing:
	$(error flow/top/top.mk is missing, so the top level has no flow yet)
endif

include flow/handoff.mk
include flow/eco1/eco1.mk

synth-%:     $(BUILD_ROOT)/%/1_synth.v ;
floorplan-%: $(BUILD_ROOT)/%/2_floorplan.odb ;
$(addprefix global-,$(PARTITIONS)): global-%: $(BUILD_ROOT)/%/3_2_stitch.odb ;
place-%:     $(BUILD_ROOT)/%/reports/3_place.func.timing.txt ;
cts-%:       $(BUILD_ROOT)/%/4_cts.odb ;
route-%:     $(BUILD_ROOT)/%/5_2_route.odb ;
final-%:     $(BUILD_ROOT)/%/6_final.odb $(BUILD_ROOT)/%/reports/6_final.func.SS.timing.txt ;

place: $(addprefix place-,$(LEVELS))

ci:
	scripts/ci.sh

# Every level to GDS, sign-off of each, then the project's own checks
signoff:
	scripts/signoff.sh

clean-%:
	rm -rf $(BUILD_ROOT)/$*

# =============================================================================
# Project checks: timing and measurements
# =============================================================================

# The checks read the final files of every level under FINAL_ROOT and build
# nothing, so they judge whatever the flow last wrote there.
FINAL_ROOT       ?= $(BUILD_ROOT)
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= SS FF
FLAT_UNANNOTATED ?= 10
MEASURE_CORNERS  ?= SS FF
MEASURE_REPORTS  := $(BUILD_ROOT)/measure

final_odb      = $(foreach level,$(1),$(FINAL_ROOT)/$(level)/6_final.odb)
measure_layout = @mkdir -p $(MEASURE_REPORTS); MEASURE_REPORTS=$(MEASURE_REPORTS) \
  openroad -python -no_init -no_splash -exit scripts/measure_layout.py $(1) $(call final_odb,$(2))

.PHONY: flat-timing measure measure-slvt measure-utilization measure-channels measure-m7 measure-clocks ir-top \
  grid-picture

flat-timing:
	@FINAL_ROOT=$(FINAL_ROOT) REPORTS=$(BUILD_ROOT)/flat_timing MODES="$(FLAT_MODES)" \
	  CORNERS="$(FLAT_CORNERS)" UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED) scripts/flat_timing.sh

# The top's drop with each partition's power drawn along its supply straps,
# as its rails draw it. Sign-off's own check draws each strap's current at
# one node in its middle, which no partition does.
SIGNOFF_ROOT ?= $(BUILD_ROOT)/signoff

# The top's grid over the second slice at its mid-height, from the final GDS
grid-picture:
	BUILD=$(FINAL_ROOT)/duskwing $(PYTHON_EXE) flow/top/grid_picture.py

ir-top:
	$(PYTHON_EXE) scripts/ir_top.py --odb $(FINAL_ROOT)/duskwing/6_final.odb --signoff $(SIGNOFF_ROOT) \
	  --view-libs $(duskwing_VIEW_LIBS_TT) --reports $(BUILD_ROOT)/ir_top

# Power by cell class and register, from the sign-off runs' power checks and
# each register's load rate in the workload run
POWER_REPORTS := $(BUILD_ROOT)/power
POWER_LEVELS  := canceller_slice=dut.u_slice0 reference_path=dut.u_reference duskwing=dut

# Clock gates and gated flops per unit, in the synthesized partitions
.PHONY: clock-gate-table
clock-gate-table: $(BUILD_ROOT)/canceller_slice/1_synth.v $(BUILD_ROOT)/reference_path/1_synth.v
	@mkdir -p $(POWER_REPORTS)
	$(PYTHON_EXE) scripts/clock_gate_table.py $^ > $(POWER_REPORTS)/clock_gates.txt
	@cat $(POWER_REPORTS)/clock_gates.txt

.PHONY: power-analysis
power-analysis:
	$(PYTHON_EXE) scripts/register_activity.py --out $(POWER_REPORTS)/activity --source-root . \
	  $(foreach entry,$(POWER_LEVELS),--level $(word 1,$(subst =, ,$(entry)))=$(FINAL_ROOT)/$(word 1,$(subst =, ,$(entry)))/1_synth.v=$(word 2,$(subst =, ,$(entry))))
	$(PYTHON_EXE) scripts/register_activity.py --out $(POWER_REPORTS)/activity_eco1 \
	  --source-root $(FINAL_ROOT)/duskwing_eco1/src --level duskwing_eco1=$(FINAL_ROOT)/duskwing_eco1/1_synth.v=dut
	set -e; for level in canceller_slice reference_path duskwing; do \
	  $(PYTHON_EXE) scripts/power_breakdown.py --signoff $(SIGNOFF_ROOT)/$$level --level $$level \
	    --netlist $(FINAL_ROOT)/$$level/6_final.v --activity $(POWER_REPORTS)/activity/register_activity.tsv \
	    --out $(POWER_REPORTS)/$$level; \
	done
	$(PYTHON_EXE) scripts/power_breakdown.py --signoff $(SIGNOFF_ROOT)/duskwing_eco1 --level duskwing_eco1 \
	  --netlist $(FINAL_ROOT)/duskwing_eco1/6_final.v --activity $(POWER_REPORTS)/activity_eco1/register_activity.tsv \
	  --out $(POWER_REPORTS)/duskwing_eco1

measure:
	@$(MAKE) --no-print-directory -k measure-slvt measure-utilization measure-channels \
	  measure-m7 measure-clocks

measure-slvt:
	$(call measure_layout,slvt,$(LEVELS))

measure-utilization:
	$(call measure_layout,utilization,$(PARTITIONS))

measure-channels:
	$(call measure_layout,channels,duskwing)

measure-m7:
	$(call measure_layout,m7,duskwing)

# One session for each level and corner, the top with its partitions' views
define clock_session
LEVEL=$(1) CORNER=$(2) MACROS="$($(1)_MACROS)" VIEW_LIBS_$(2)="$($(1)_VIEW_LIBS_$(2))" \
  ODB=$(FINAL_ROOT)/$(1)/6_final.odb SPEF=$(FINAL_ROOT)/$(1)/6_final.spef MEASURE_REPORTS=$(MEASURE_REPORTS) \
  openroad -no_splash -no_init -exit scripts/measure_clocks.tcl > $(MEASURE_REPORTS)/clocks.$(1).$(2).log 2>&1 \
  && tail -n 1 $(MEASURE_REPORTS)/clocks.$(1).$(2).log \
  || { echo "clocks $(1) $(2): FAIL, $$(grep -m1 '^Error' $(MEASURE_REPORTS)/clocks.$(1).$(2).log)"; status=1; };
endef

measure-clocks:
	@mkdir -p $(MEASURE_REPORTS); status=0; \
	  $(foreach level,$(LEVELS),$(foreach corner,$(MEASURE_CORNERS),$(call clock_session,$(level),$(corner)))) \
	  exit $$status

# =============================================================================
# Project checks: partition RTL against a release
# =============================================================================

# Each partition's RTL beside that of the release commit in one Verilator
# bench, every output port compared in every cycle. The script takes its
# other settings from RTL_COMPARE_* variables, RTL_COMPARE_NEW_ROOT for
# another tree among them.
RTL_COMPARE_BASE       ?= b96aee5
RTL_COMPARE_OUT        ?= $(BUILD_ROOT)/rtl_compare
RTL_COMPARE_CASES_OUT  ?= $(BUILD_ROOT)/rtl_compare_cases

.PHONY: rtl-compare rtl-compare-cases

rtl-compare:
	@RTL_COMPARE_BASE=$(RTL_COMPARE_BASE) RTL_COMPARE_OUT=$(RTL_COMPARE_OUT) scripts/rtl_compare.sh

# Every patch in tests/cases/rtl_compare must make rtl-compare fail
rtl-compare-cases:
	@RTL_COMPARE_BASE=$(RTL_COMPARE_BASE) RTL_COMPARE_CASES_OUT=$(RTL_COMPARE_CASES_OUT) scripts/rtl_compare_cases.sh

# =============================================================================
# Project checks: simulation
# =============================================================================

# Netlists and chain files default to the final ones of each level, and any
# of them can be pointed at another netlist, for example one written from a
# placed database.
SIM_BUILD               ?= $(BUILD_ROOT)/sim_scripts
SCAN_LEVELS             ?= reference_path canceller_slice duskwing
LATENCY_VIEWS           ?= rtl netlist
LATENCY_RTL             ?= rtl
NETLIST_reference_path  ?= $(BUILD_ROOT)/reference_path/6_final.v
NETLIST_canceller_slice ?= $(BUILD_ROOT)/canceller_slice/6_final.v
NETLIST_duskwing        ?= $(BUILD_ROOT)/duskwing/6_final.v
CHAINS_reference_path   ?= $(BUILD_ROOT)/reference_path/scan_chains.json
CHAINS_canceller_slice  ?= $(BUILD_ROOT)/canceller_slice/scan_chains.json
CHAINS_duskwing         ?= $(BUILD_ROOT)/duskwing/scan_chains.json

SIM_LEVELS    := reference_path canceller_slice duskwing
SIM_CELLS     := $(SIM_BUILD)/cells/cells.v
SIM_CELL_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT SLVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*)))
sim_netlists  := $(foreach level,$(SIM_LEVELS),--netlist $(level)=$(NETLIST_$(level)))

.PHONY: scan-shift latency

# Behavioural cells written by Yosys from the TT Liberty files
$(SIM_CELLS): $(SIM_CELL_LIBS)
	@test $(words $(SIM_CELL_LIBS)) -eq 10 || \
	  { echo "sim cells: $(words $(SIM_CELL_LIBS)) of 10 Liberty files in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(SIM_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

scan-shift: $(SIM_CELLS)
	scripts/scan_shift.py --cells $(SIM_CELLS) --build $(SIM_BUILD)/scan_shift --levels $(SCAN_LEVELS) \
	  $(sim_netlists) $(foreach level,$(SIM_LEVELS),--chains $(level)=$(CHAINS_$(level)))

latency: $(SIM_CELLS)
	scripts/latency.py --cells $(SIM_CELLS) --build $(SIM_BUILD)/latency --rtl $(LATENCY_RTL) \
	  --views $(LATENCY_VIEWS) $(sim_netlists)
