# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of every routed level
# -----------------------------------------------------------------------------

HANDOFF         := $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# The top's netlist instantiates the partitions, so the top's check reads
# their hand-off abstracts and Liberty views
duskwing_HANDOFF_PARTITIONS := $(TOP_PARTITIONS)

# =============================================================================
# Views of one level
# =============================================================================

# source:file:view:corner:mode for each file of a level's folder. ASAP7 has
# one set of extraction rules, so the one SPEF is delivered under each corner.
handoff_views = \
  $(BUILD_ROOT)/$(1)/6_final.gds:$(1).gds:GDS:all:all \
  $(BUILD_ROOT)/$(1)/views/$(1).lef:$(1).lef:LEF:all:all \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_ROOT)/$(1)/views/$(1).$(corner).lib:$(1).$(corner).lib:Liberty:$(corner):func) \
  $(BUILD_ROOT)/$(1)/6_final.v:$(1).v:netlist:all:all \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_ROOT)/$(1)/6_final.spef:$(1).$(corner).spef:SPEF:$(corner):all) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD_ROOT)/$(1)/handoff/$(1).$(mode).sdc:$(1).$(mode).sdc:SDC:all:$(mode))

handoff_sdc        = $(foreach mode,$(HANDOFF_MODES),$(BUILD_ROOT)/$(1)/handoff/$(1).$(mode).sdc)
handoff_sources    = $(filter-out $(call handoff_sdc,$(1)), \
  $(sort $(foreach view,$(call handoff_views,$(1)),$(firstword $(subst :, ,$(view))))))
handoff_partitions = $(addprefix $(HANDOFF)/,$($(1)_HANDOFF_PARTITIONS))
handoff_libs       = $(foreach partition,$(call handoff_partitions,$(1)),$(partition)/$(notdir $(partition)).$(2).lib)

# The constraints are read on the routed database with the sign-off's port
# budget procedures and written with each budget's clock, reference pin and
# number, together with the ports' timing that they give at every corner.
define handoff_sdc_session
LEVEL=$* MODE=$(1) CORNERS="$(HANDOFF_CORNERS)" BUILD=$(BUILD_ROOT)/$* OUTPUT=$(BUILD_ROOT)/$*/handoff \
  MACROS="$($*_MACROS)" $(foreach corner,$(HANDOFF_CORNERS),VIEW_LIBS_$(corner)="$(call handoff_libs,$*,$(corner))") \
  openroad -no_splash -no_init -exit flow/handoff_sdc.tcl
endef

define handoff_check
LEVEL=$* HANDOFF=$(HANDOFF)/$* MODE=$(1) CORNERS="$(2)" MACROS="$($*_MACROS)" \
  PARTITIONS="$(call handoff_partitions,$*)" PORTS=$(BUILD_ROOT)/$*/handoff/$*.$(1).ports.txt \
  openroad -no_splash -no_init -exit flow/handoff_check.tcl
endef

# =============================================================================
# Copy, read back, manifest
# =============================================================================

# A level is brought up to date through its views first, like views-LEVEL.
# A database copied from an earlier flow is packaged as it stands by naming
# its stage files and stamps to make with -o.
$(BUILD_ROOT)/%/stamps/handoff.sha: views-% FORCE
	$(check_level)
	$(call stamp,$(call handoff_sources,$*) $(addsuffix /manifest.txt,$(call handoff_partitions,$*)) \
	  $(BUILD_ROOT)/$*/6_final.odb $(foreach mode,$(HANDOFF_MODES),constraints/$*.$(mode).sdc) \
	  flow/handoff_sdc.tcl flow/port_timing.tcl flow/handoff_check.tcl $(FLOW_SCRIPTS) /opt/signoff/sdc.tcl, \
	  $(HANDOFF_CORNERS) $(HANDOFF_MODES) $($*_MACROS))

$(BUILD_ROOT)/duskwing/stamps/handoff.sha: \
  $(addsuffix /manifest.txt,$(call handoff_partitions,duskwing))

# The hand-off constraints are written first, and each mode is read back in
# a session of its own, the shift mode's at the slow corner alone. The
# manifest is written last, so that a folder that fails its check has none.
$(HANDOFF)/%/manifest.txt: $(BUILD_ROOT)/%/stamps/handoff.sha
	$(call run,7_1_sdc_func,$(call handoff_sdc_session,func))
	$(call run,7_2_sdc_shift,$(call handoff_sdc_session,shift))
	@grep -h '\.sdc: ' $(BUILD_ROOT)/$*/logs/7_1_sdc_func.log $(BUILD_ROOT)/$*/logs/7_2_sdc_shift.log
	$(call run,7_3_copy,rm -rf $(@D) && mkdir -p $(@D) && \
	  for view in $(call handoff_views,$*); do \
	    IFS=: read source file kind corner mode <<< "$$view"; \
	    cp $$source $(@D)/$$file || exit 1; \
	  done)
	$(call run,7_4_check_func,$(call handoff_check,func,$(HANDOFF_CORNERS)))
	$(call run,7_5_check_shift,$(call handoff_check,shift,$(firstword $(HANDOFF_CORNERS))))
	@grep -h '^read ' $(BUILD_ROOT)/$*/logs/7_4_check_func.log $(BUILD_ROOT)/$*/logs/7_5_check_shift.log
	@{ printf '%-28s %-8s %-6s %-6s %s\n' file view corner mode sha256; \
	  for view in $(call handoff_views,$*); do \
	    IFS=: read source file kind corner mode <<< "$$view"; \
	    printf '%-28s %-8s %-6s %-6s %s\n' $$file $$kind $$corner $$mode \
	      $$(sha256sum < $(@D)/$$file | cut -d' ' -f1); \
	  done; } > $@.next && mv $@.next $@

# =============================================================================
# Targets
# =============================================================================

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

$(addprefix handoff-,$(LEVELS)): handoff-%: $(HANDOFF)/%/manifest.txt ;

handoff: $(addprefix handoff-,$(LEVELS))
