# -----------------------------------------------------------------------------
# platform.tcl : ASAP7 views, corners and wire models
# -----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set thresholds {L SL}

set_thread_count $::env(THREADS)

# =============================================================================
# Timing views
# =============================================================================

# Standard cells come first, so that the session works in their ps and fF.
# The macros have only a typical view, which is read at every corner.
proc read_timing_views {corner} {
  global lib_dir thresholds
  set stamp(SEQ) 220123
  set stamp(INVBUF) 220122
  foreach vt $thresholds {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set date [expr {[info exists stamp($group)] ? $stamp($group) : 211120}]
      set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
      if {[file exists $lib_dir/$name.gz]} { set name $name.gz }
      read_liberty -corner $corner $lib_dir/$name
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Views of hardened partitions, at the top, come one file per corner
proc read_corners {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    read_timing_views $corner
    if {[info exists ::env(VIEW_LIBS_$corner)]} {
      foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# =============================================================================
# Cell choice
# =============================================================================

# DFFHQx4 has no scan twin, and the platform bars the fractional sizes
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}

# =============================================================================
# Wire models
# =============================================================================

# Clock wires are estimated on M5, which the partition tree will use.
proc set_wire_models {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Partitions route on M2-M5 and the top up to M7
proc set_layers {} {
  set top $::env(ROUTING_TOP)
  set_routing_layers -signal M2-$top -clock M2-$top
}

# =============================================================================
# Constraints
# =============================================================================

# OpenSTA only warns about an object that the SDC names and the netlist
# lacks, so any warning while the file is read stops the run.
proc read_constraints {mode} {
  set sdc constraints/$::env(LEVEL).$mode.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Repair sessions read the functional constraints with scan_en freed, so
# that repair buffers its fanout and hold repair sees the shift paths. Once
# the tree is built it also gets the shift mode's earliest arrival, zero at
# the mean clock arrival, and no latest one, so hold repair covers its paths
# to the SE pins while setup leaves them to the shift mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
  }
}
