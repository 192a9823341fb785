# ----------------------------------------------------------------------------
# eco1.mk : ECO 1, window flags and revision 2, on the routed top
# ----------------------------------------------------------------------------

ECO1         := $(BUILD_ROOT)/duskwing_eco1
ECO1_SOURCE  := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED  := rtl tb model tests/cases tests/four_state_tb.sv designs
ECO1_RTL     := $(addprefix $(ECO1_SOURCE)/,$(duskwing_RTL))

# The top's own session settings, on the ECO's folder
eco1_environment = LEVEL=duskwing DESIGN=duskwing BUILD=$(ECO1) MACROS= ROUTING_TOP=M7 \
  VIEW_LIBS_SS="$(duskwing_VIEW_LIBS_SS)" VIEW_LIBS_FF="$(duskwing_VIEW_LIBS_FF)" \
  VIEW_LIBS_TT="$(duskwing_VIEW_LIBS_TT)" VIEW_LEFS="$(duskwing_LEFS)" VIEW_GDS="$(duskwing_GDS)"

.PHONY: eco1-source eco1 eco1-views eco1-four-state eco1-flat-timing eco1-scan-shift eco1-latency eco1-ir-top eco1-measure

# ============================================================================
# Patched sources
# ============================================================================

# The base's sources stay as they are. The patches are applied to a copy,
# exactly (no fuzz), and the copy gets a design description of its own.
$(ECO1)/stamps/source.sha: FORCE
	$(call stamp,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort) flow/eco1/design.py,)

$(ECO1)/design.json: $(ECO1)/stamps/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r --parents $(ECO1_COPIED) $(ECO1_SOURCE)
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON_EXE) flow/eco1/design.py $(ECO1_SOURCE)/designs/duskwing.json $(ECO1_SOURCE) > $@.next
	mv $@.next $@

eco1-source: $(ECO1)/design.json ;

# ============================================================================
# Synthesis with the base's settings
# ============================================================================

$(ECO1)/stamps/synth.sha: $(BUILD_ROOT)/%/stamps/synth.sha: $(ECO1)/design.json $(duskwing_LIBS_SS) FORCE
	$(call stamp,$(ECO1)/stamps/source.sha $(duskwing_LIBS_SS) flow/top/synth.tcl,$(CLOCK_PERIOD_PS))

$(ECO1)/1_synth.v: $(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/stamps/synth.sha
	$(call run,1_synth,BUILD=$(ECO1) RTL="$(ECO1_RTL)" PARTITION_LIBS="$(duskwing_LIBS_SS)" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) yosys -c flow/top/synth.tcl)

# ============================================================================
# Logic change on the base's routed top
# ============================================================================

# The cones are compared with the combinational views of the cells
ECO1_COMPARE_LIBS := $(foreach group,INVBUF SIMPLE AO OA, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_TT_nldm_2*.lib*))

$(ECO1)/stamps/edit.sha: $(BUILD_ROOT)/%/stamps/edit.sha: $(ECO1)/1_synth.v $(DUSKWING)/6_final.odb FORCE
	$(call stamp,$(ECO1)/1_synth.v $(DUSKWING)/6_final.odb $(DUSKWING)/1_synth.v $(DUSKWING)/scan_chains.json \
	  $(ECO1_COMPARE_LIBS) flow/eco1/edit.py flow/eco1/layout.py flow/eco1/route.tcl $(FLOW_SCRIPTS),)

# The edit step's own report names the base cells that it removes, and
# those names are written into the sign-off configuration's frozen
# exceptions, since a rebuilt top can name its cells differently.
$(ECO1)/5_1_edit.odb: $(BUILD_ROOT)/%/5_1_edit.odb: $(BUILD_ROOT)/%/stamps/edit.sha
	$(call run,5_1_edit,$(eco1_environment) BASE_BUILD=$(DUSKWING) COMPARE_LIBS="$(ECO1_COMPARE_LIBS)" \
	  THREADS=$(duskwing_ROUTE_THREADS) openroad -python -no_splash -exit flow/eco1/edit.py)
	$(call run,5_1_frozen_except,$(PYTHON_EXE) flow/eco1/frozen_except.py $(ECO1)/reports/eco_change.json \
	  signoff/duskwing_eco1.toml)

# ============================================================================
# Repair of the ECO's own paths
# ============================================================================

# The ECO's endpoints are timed on the routed edit in each mode and corner
# that the base's hold rounds read. The repair step then puts repeaters on
# the nets over a slew or capacitance limit at SS and hold buffers ahead of
# the endpoints under the margin, in one route. The last round mends what
# the lists and the extracted wires of that route still show, and routes
# only if it changed something. The lists are written again at the end.
ECO1_HOLD_LISTS := func.SS func.TT func.FF shift.FF

eco1_repair = $(eco1_environment) THREADS=$(duskwing_ROUTE_THREADS) \
  openroad -python -no_splash -exit flow/eco1/repair.py

eco1_lists = $(foreach list,$(ECO1_HOLD_LISTS),$(call run,$(1)_list_$(subst .,_,$(list)),STEP=list INPUT=$(2) \
  MODE=$(basename $(list)) CORNER=$(subst .,,$(suffix $(list))) $(eco1_repair)))

$(ECO1)/stamps/repair.sha: $(BUILD_ROOT)/%/stamps/repair.sha: $(ECO1)/5_1_edit.odb FORCE
	$(call stamp,$< $(ECO1)/5_1_edit.spef flow/eco1/repair.py flow/eco1/repeaters.py flow/eco1/layout.py \
	  flow/eco1/route.tcl $(FLOW_SCRIPTS) constraints/duskwing.func.sdc constraints/duskwing.shift.sdc \
	  $(duskwing_VIEW_LIBS_TT),$(ECO1_HOLD_LISTS))

$(ECO1)/5_4_eco.odb: $(BUILD_ROOT)/%/5_4_eco.odb: $(BUILD_ROOT)/%/stamps/repair.sha
	$(call eco1_lists,5_2,5_1_edit)
	$(call run,5_3_repair,STEP=repair INPUT=5_1_edit OUTPUT=5_3_repair HOLD_LISTS="$(ECO1_HOLD_LISTS)" \
	  MODE=func CORNER=SS $(eco1_repair))
	$(call eco1_lists,5_4,5_3_repair)
	$(call run,5_5_last,STEP=last INPUT=5_3_repair OUTPUT=5_4_eco HOLD_LISTS="$(ECO1_HOLD_LISTS)" \
	  MODE=func CORNER=SS $(eco1_repair))
	$(call eco1_lists,5_6,5_4_eco)

# ============================================================================
# Fill, netlist, parasitics, GDS and pictures
# ============================================================================

$(ECO1)/stamps/final.sha: $(BUILD_ROOT)/%/stamps/final.sha: $(ECO1)/5_4_eco.odb FORCE
	$(call stamp,$< flow/eco1/final.tcl flow/eco1/closeup.py flow/gds.sh flow/layout_picture.py \
	  $(FLOW_SCRIPTS),)

$(ECO1)/6_final.odb: $(BUILD_ROOT)/%/6_final.odb: $(BUILD_ROOT)/%/stamps/final.sha
	$(call run,6_1_final,$(eco1_environment) INPUT=5_4_eco THREADS=$(duskwing_ROUTE_THREADS) \
	  openroad -no_splash -no_init -exit flow/eco1/final.tcl)
	$(call run,6_2_gds,$(eco1_environment) flow/gds.sh)
	$(call run,6_3_picture,$(eco1_environment) $(PYTHON_EXE) flow/layout_picture.py)
	$(call run,6_4_closeup,$(eco1_environment) $(PYTHON_EXE) flow/eco1/closeup.py)

# ============================================================================
# Routed timing
# ============================================================================

eco1_report = $(eco1_environment) THREADS=$(duskwing_ROUTE_THREADS) MODE=$(1) CORNER=$(2) \
  openroad -no_splash -no_init -exit flow/final_report.tcl

$(ECO1)/stamps/final_report.sha: $(BUILD_ROOT)/%/stamps/final_report.sha: $(ECO1)/6_final.odb FORCE
	$(call stamp,$< $(ECO1)/6_final.spef $(duskwing_VIEW_LIBS_SS) $(duskwing_VIEW_LIBS_FF) \
	  flow/final_report.tcl $(FLOW_SCRIPTS) $(wildcard constraints/duskwing.*.sdc),func shift SS FF)

$(ECO1)/reports/6_final.func.SS.timing.txt: $(BUILD_ROOT)/%/reports/6_final.func.SS.timing.txt: \
  $(BUILD_ROOT)/%/stamps/final_report.sha
	$(call run,6_5_report_func_SS,$(call eco1_report,func,SS))
	$(call run,6_6_report_func_FF,$(call eco1_report,func,FF))
	$(call run,6_7_report_shift_SS,$(call eco1_report,shift,SS))
	$(call run,6_8_report_shift_FF,$(call eco1_report,shift,FF))

eco1: $(ECO1)/6_final.odb $(ECO1)/reports/6_final.func.SS.timing.txt ;

# ============================================================================
# Project checks on the ECO's top
# ============================================================================

# The checks read each level's final files from one folder, so the ECO's
# top stands in that folder beside the unchanged partitions
ECO1_FINAL := $(BUILD_ROOT)/eco1_final

$(ECO1_FINAL)/links:
	mkdir -p $(ECO1_FINAL)/signoff
	ln -sfn $(abspath $(BUILD_ROOT))/reference_path $(ECO1_FINAL)/reference_path
	ln -sfn $(abspath $(BUILD_ROOT))/canceller_slice $(ECO1_FINAL)/canceller_slice
	ln -sfn $(abspath $(ECO1)) $(ECO1_FINAL)/duskwing
	ln -sfn $(abspath $(SIGNOFF_ROOT))/reference_path $(ECO1_FINAL)/signoff/reference_path
	ln -sfn $(abspath $(SIGNOFF_ROOT))/canceller_slice $(ECO1_FINAL)/signoff/canceller_slice
	ln -sfn $(abspath $(SIGNOFF_ROOT))/duskwing_eco1 $(ECO1_FINAL)/signoff/duskwing
	touch $@

ECO1_CHECKS := FINAL_ROOT=$(ECO1_FINAL) SIGNOFF_ROOT=$(ECO1_FINAL)/signoff \
  NETLIST_duskwing=$(ECO1)/6_final.v CHAINS_duskwing=$(ECO1)/scan_chains.json \
  LATENCY_RTL=$(ECO1_SOURCE)/rtl MEASURE_REPORTS=$(BUILD_ROOT)/eco1_measure \
  SIM_BUILD=$(BUILD_ROOT)/eco1_sim_scripts

eco1-flat-timing eco1-scan-shift eco1-latency eco1-ir-top eco1-measure: eco1-%: $(ECO1_FINAL)/links
	@$(MAKE) --no-print-directory $(ECO1_CHECKS) $*

eco1-four-state: $(ECO1)/design.json
	SOURCE_ROOT=$(ECO1_SOURCE) FOUR_STATE_OUT=$(BUILD_ROOT)/eco1_four_state scripts/four_state.sh

# ============================================================================
# Views and hand-off of the top after the ECO
# ============================================================================

duskwing_HANDOFF_BUILD := $(ECO1)

eco1_view_corner = mkdir -p $(ECO1)/views/logs; echo "[duskwing_eco1] views $(1)"; \
  $(eco1_environment) CORNER=$(1) THREADS=$(duskwing_ROUTE_THREADS) \
  openroad -no_splash -no_init -exit flow/views.tcl > $(ECO1)/views/logs/$(1).log 2>&1 \
  || { tail -n 40 $(ECO1)/views/logs/$(1).log; exit 1; }

$(ECO1)/views/views.sha: $(ECO1)/6_final.odb $(call view_libs,duskwing) FORCE
	$(call stamp,$(ECO1)/6_final.odb $(ECO1)/6_final.spef $(call view_libs,duskwing) \
	  flow/views.tcl $(FLOW_SCRIPTS) constraints/duskwing.func.sdc,SS FF TT)

$(ECO1)/views/duskwing.lef $(ECO1)/views/duskwing.SS.lib $(ECO1)/views/duskwing.FF.lib \
  $(ECO1)/views/duskwing.TT.lib &: $(ECO1)/views/views.sha
	@$(call eco1_view_corner,SS)
	@$(call eco1_view_corner,FF)
	@$(call eco1_view_corner,TT)

eco1-views: $(ECO1)/views/duskwing.lef ;

# The top's hand-off is packaged from the ECO's folder
$(BUILD_ROOT)/duskwing/stamps/handoff.sha: eco1-views
