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

export PLATFORM_DIR THREADS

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
LEVEL=$* DESIGN=$($*_TOP) BUILD=$(BUILD_ROOT)/$* MACROS="$($*_MACROS)"
endef

check_level = $(if $($*_TOP),,$(error no settings for level $*: flow/$*.mk or flow/top/top.mk))

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE place ci $(addprefix global-,$(PARTITIONS)) $(addprefix check-floorplan-,$(PARTITIONS))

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

synth-%:     $(BUILD_ROOT)/%/1_synth.v ;
floorplan-%: $(BUILD_ROOT)/%/2_floorplan.odb ;
$(addprefix global-,$(PARTITIONS)): global-%: $(BUILD_ROOT)/%/3_2_stitch.odb ;
place-%:     $(BUILD_ROOT)/%/reports/3_place.func.timing.txt ;

place: $(addprefix place-,$(LEVELS))

ci:
	scripts/ci.sh

clean-%:
	rm -rf $(BUILD_ROOT)/$*
