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

# The folder that a level's views come from. The top's is the ECO's
# (flow/eco1/eco1.mk), so that the hand-off carries the top after ECO 1 with
# the partitions as they are.
handoff_build = $(or $($(1)_HANDOFF_BUILD),$(BUILD_ROOT)/$(1))

# source:file:view:corner:mode for each file of a level's folder. ASAP7 has
# one set of extraction rules, so the one SPEF is delivered under each corner.
# The FF Liberty view is the copy that views.tcl writes into the level's
# handoff folder, with its clock-to-output arcs timed on the routed SPEF.
handoff_liberty = $(call handoff_build,$(1))/$(if $(filter FF,$(2)),handoff,views)/$(1).$(2).lib

handoff_views = \
  $(call handoff_build,$(1))/6_final.gds:$(1).gds:GDS:all:all \
  $(call handoff_build,$(1))/views/$(1).lef:$(1).lef:LEF:all:all \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(1),$(corner)):$(1).$(corner).lib:Liberty:$(corner):func) \
  $(call handoff_build,$(1))/6_final.v:$(1).v:netlist:all:all \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_build,$(1))/6_final.spef:$(1).$(corner).spef:SPEF:$(corner):all) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_build,$(1))/handoff/$(1).$(mode).sdc:$(1).$(mode).sdc:SDC:all:$(mode))

handoff_sdc        = $(foreach mode,$(HANDOFF_MODES),$(call handoff_build,$(1))/handoff/$(1).$(mode).sdc)
handoff_sources    = $(filter-out $(call handoff_sdc,$(1)), \
  $(sort $(foreach view,$(call handoff_views,$(1)),$(firstword $(subst :, ,$(view))))))
handoff_partitions = $(addprefix $(HANDOFF)/,$($(1)_HANDOFF_PARTITIONS))
handoff_libs       = $(foreach partition,$(call handoff_partitions,$(1)),$(partition)/$(notdir $(partition)).$(2).lib)

# The constraints are read on the routed database with the sign-off's port
# budget procedures and written with each budget's clock, reference pin and
# number, together with the ports' timing that they give at every corner.
define handoff_sdc_session
LEVEL=$* MODE=$(1) CORNERS="$(HANDOFF_CORNERS)" BUILD=$(call handoff_build,$*) OUTPUT=$(call handoff_build,$*)/handoff \
  MACROS="$($*_MACROS)" $(foreach corner,$(HANDOFF_CORNERS),VIEW_LIBS_$(corner)="$(call handoff_libs,$*,$(corner))") \
  openroad -no_splash -no_init -exit flow/handoff_sdc.tcl
endef

define handoff_check
LEVEL=$* HANDOFF=$(HANDOFF)/$* MODE=$(1) CORNERS="$(2)" MACROS="$($*_MACROS)" \
  PARTITIONS="$(call handoff_partitions,$*)" PORTS=$(call handoff_build,$*)/handoff/$*.$(1).ports.txt \
  openroad -no_splash -no_init -exit flow/handoff_check.tcl
endef

# The free M7 tracks of an abstract against the level's reservation
m7_tracks = openroad -python -no_init -no_splash -exit scripts/lef_m7_tracks.py $(1) $(call handoff_build,$(2))/6_final.odb

# =============================================================================
# Copy, read back, manifest
# =============================================================================

# A level is brought up to date through its views first, like views-LEVEL.
# A database copied from an earlier flow is packaged as it stands by naming
# its stage files and stamps to make with -o.
$(BUILD_ROOT)/%/stamps/handoff.sha: views-% FORCE
	$(check_level)
	$(call stamp,$(call handoff_sources,$*) $(addsuffix /manifest.txt,$(call handoff_partitions,$*)) \
	  $(call handoff_build,$*)/6_final.odb $(foreach mode,$(HANDOFF_MODES),constraints/$*.$(mode).sdc) \
	  flow/handoff_sdc.tcl flow/port_timing.tcl flow/handoff_check.tcl scripts/lef_m7_tracks.py \
	  $(FLOW_SCRIPTS) /opt/signoff/sdc.tcl, \
	  $(HANDOFF_CORNERS) $(HANDOFF_MODES) $($*_MACROS))

$(BUILD_ROOT)/duskwing/stamps/handoff.sha: \
  $(addsuffix /manifest.txt,$(call handoff_partitions,duskwing))

# The hand-off constraints are written first, and each mode is read back in
# a session of its own, the shift mode's at the slow corner alone. A level
# that routes M7 has its abstract's free tracks counted as well. The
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
	$(if $(filter M7,$($*_ROUTING_TOP)),$(call run,7_6_m7_tracks,$(call m7_tracks,$(@D)/$*.lef,$*)))
	$(if $(filter M7,$($*_ROUTING_TOP)),@grep -h '^PASS' $(BUILD_ROOT)/$*/logs/7_6_m7_tracks.log)
	@{ printf '%-28s %-8s %-6s %-6s %s\n' file view corner mode sha256; \
	  for view in $(call handoff_views,$*); do \
	    IFS=: read source file kind corner mode <<< "$$view"; \
	    printf '%-28s %-8s %-6s %-6s %s\n' $$file $$kind $$corner $$mode \
	      $$(sha256sum < $(@D)/$$file | cut -d' ' -f1); \
	  done; } > $@.next && mv $@.next $@

# =============================================================================
# Targets
# =============================================================================

.PHONY: handoff $(addprefix handoff-,$(LEVELS)) handoff-cases handoff-case-m7 handoff-case-port

$(addprefix handoff-,$(LEVELS)): handoff-%: $(HANDOFF)/%/manifest.txt ;

handoff: $(addprefix handoff-,$(LEVELS))

# =============================================================================
# Bad inputs
# =============================================================================

# Each read-back must fail on a damaged copy of a finished hand-off: the
# top's abstract with M7 obstructed over the whole outline, as
# write_abstract_lef writes it, and the reference partition with one output
# false-pathed in both its hand-off constraints and the original's figures.
HANDOFF_CASES := $(BUILD_ROOT)/handoff_cases

# Run a check that must fail, into its log, and find its message there
define expect_failure
	@mkdir -p $(HANDOFF_CASES)
	@if ( $(2) ) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -q '$(3)' $(HANDOFF_CASES)/$(1).log || \
	  { tail -n 20 $(HANDOFF_CASES)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): fails as it must: $$(grep -m1 '$(3)' $(HANDOFF_CASES)/$(1).log)"
endef

handoff-cases: handoff-case-m7 handoff-case-port

handoff-case-m7: $(HANDOFF)/duskwing/manifest.txt
	$(PYTHON_EXE) tests/cases/handoff/obstruct_m7.py $(HANDOFF)/duskwing/duskwing.lef $(HANDOFF_CASES)/duskwing.lef
	$(call expect_failure,m7_tracks,$(call m7_tracks,$(HANDOFF_CASES)/duskwing.lef,duskwing),reserved tracks closed)

handoff-case-port: $(HANDOFF)/reference_path/manifest.txt
	$(PYTHON_EXE) tests/cases/handoff/false_path_port.py --folder $(HANDOFF)/reference_path \
	  --ports $(BUILD_ROOT)/reference_path/handoff/reference_path.func.ports.txt --sdc reference_path.func.sdc \
	  --port stat_running --out $(HANDOFF_CASES)/reference_path
	$(call expect_failure,port_check,LEVEL=reference_path HANDOFF=$(HANDOFF_CASES)/reference_path MODE=func \
	  CORNERS="$(HANDOFF_CORNERS)" MACROS="$(reference_path_MACROS)" PARTITIONS= \
	  PORTS=$(HANDOFF_CASES)/reference_path/reference_path.func.ports.txt \
	  openroad -no_splash -no_init -exit flow/handoff_check.tcl,stat_running is reached by a clocked path)
