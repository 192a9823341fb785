# ----------------------------------------------------------------------------
# top.mk : top level stages on the partitions' abstracts
# ----------------------------------------------------------------------------

duskwing_TOP           := duskwing
duskwing_RTL           := rtl/common/clock_gate.sv rtl/common/reset_synchronizer.sv \
                          $(sort $(wildcard rtl/top/*.sv))
duskwing_PLACE_DENSITY := 0.60

LEVELS += duskwing

DUSKWING := $(BUILD_ROOT)/duskwing

# ============================================================================
# Partition views
# ============================================================================

# A partition's own LEF and Liberty are taken once its flow has written them;
# until then the top works on placeholders of the same outline and pin sides.
# The choice is made when make starts.
TOP_PARTITIONS := reference_path canceller_slice

partition_view = $(if $(wildcard $(BUILD_ROOT)/$(1)/views/$(1).lef),$(BUILD_ROOT)/$(1)/views,$(DUSKWING)/abstracts)/$(1)$(2)

duskwing_LEFS    := $(foreach partition,$(TOP_PARTITIONS),$(call partition_view,$(partition),.lef))
duskwing_LIBS_SS := $(foreach partition,$(TOP_PARTITIONS),$(call partition_view,$(partition),.SS.lib))

# Placeholders
$(DUSKWING)/abstracts/ports.json: $(reference_path_RTL) $(canceller_slice_RTL)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib; \
	  read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib; \
	  read_slang -D SYNTHESIS --ignore-assertions --top reference_path --top canceller_slice $^; \
	  select reference_path canceller_slice; write_json -selected $@"

$(DUSKWING)/abstracts/%.lef $(DUSKWING)/abstracts/%.SS.lib $(DUSKWING)/abstracts/%.FF.lib: \
  $(DUSKWING)/abstracts/ports.json flow/top/abstracts.py flow/%.mk
	$(PYTHON_EXE) flow/top/abstracts.py --ports $< --module $* --outline $($*_DIE) \
	  --pins $(foreach group,$($*_PINS),'$(group)') --out $(@D)

# ============================================================================
# Synthesis
# ============================================================================

$(DUSKWING)/stamps/synth.sha: $(BUILD_ROOT)/%/stamps/synth.sha: $(duskwing_LIBS_SS) FORCE
	$(call stamp,$(duskwing_RTL) $(duskwing_LIBS_SS) flow/top/synth.tcl,$(CLOCK_PERIOD_PS))

$(DUSKWING)/1_synth.v: $(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/stamps/synth.sha
	$(call run,1_synth,BUILD=$(BUILD_ROOT)/$* RTL="$(duskwing_RTL)" \
	  PARTITION_LIBS="$(duskwing_LIBS_SS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  yosys -c flow/top/synth.tcl)

# ============================================================================
# Floorplan and power grid
# ============================================================================

$(DUSKWING)/stamps/floorplan.sha: $(BUILD_ROOT)/%/stamps/floorplan.sha: \
  $(BUILD_ROOT)/%/1_synth.v $(duskwing_LEFS) FORCE
	$(call stamp,$< $(duskwing_LEFS) flow/top/floorplan.py flow/top/pdn.tcl,)

$(DUSKWING)/2_floorplan.odb: $(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/stamps/floorplan.sha
	$(call run,2_floorplan,BUILD=$(BUILD_ROOT)/$* PARTITION_LEFS="$(duskwing_LEFS)" \
	  openroad -python -no_splash -exit flow/top/floorplan.py)

# ============================================================================
# Placement
# ============================================================================

$(DUSKWING)/stamps/place.sha: $(BUILD_ROOT)/%/stamps/place.sha: $(BUILD_ROOT)/%/2_floorplan.odb FORCE
	$(call stamp,$< $(duskwing_LIBS_SS) flow/top/place.tcl $(FLOW_SCRIPTS) \
	  constraints/duskwing.func.sdc,$(duskwing_PLACE_DENSITY))

$(DUSKWING)/3_place.odb: $(BUILD_ROOT)/%/3_place.odb: $(BUILD_ROOT)/%/stamps/place.sha
	$(call run,3_place,BUILD=$(BUILD_ROOT)/$* MACROS= PARTITION_LIBS_SS="$(duskwing_LIBS_SS)" \
	  PLACE_DENSITY=$(duskwing_PLACE_DENSITY) openroad -no_splash -no_init -exit flow/top/place.tcl)

# ============================================================================
# Placed timing and picture
# ============================================================================

$(DUSKWING)/stamps/report.sha: $(BUILD_ROOT)/%/stamps/report.sha: $(BUILD_ROOT)/%/3_place.odb FORCE
	$(call stamp,$< flow/top/report.tcl flow/top/picture.py $(FLOW_SCRIPTS) \
	  $(wildcard constraints/duskwing.*.sdc),)

$(DUSKWING)/reports/3_place.func.timing.txt: $(BUILD_ROOT)/%/reports/3_place.func.timing.txt: \
  $(BUILD_ROOT)/%/stamps/report.sha
	$(call run,3_report_func,BUILD=$(BUILD_ROOT)/$* MACROS= PARTITION_LIBS_SS="$(duskwing_LIBS_SS)" \
	  MODE=func openroad -no_splash -no_init -exit flow/top/report.tcl)
	$(call run,3_report_shift,BUILD=$(BUILD_ROOT)/$* MACROS= PARTITION_LIBS_SS="$(duskwing_LIBS_SS)" \
	  MODE=shift openroad -no_splash -no_init -exit flow/top/report.tcl)
	$(call run,3_picture,BUILD=$(BUILD_ROOT)/$* $(PYTHON_EXE) flow/top/picture.py)
