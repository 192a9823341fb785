# -----------------------------------------------------------------------------
# synth.tcl : partition synthesis to ASAP7 LVT cells
# -----------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN)
set build   $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $build/reports

# =============================================================================
# Libraries
# =============================================================================

# Logic is mapped in LVT at SS. SLVT enters later, only where timing repair
# swaps it in, to keep under the specification's SLVT share.
set cell_libs [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The library that ABC merges from several Liberty files here lacks the
# inverters and buffers, and its mapper then crashes. ABC is given one file
# that holds the cell groups of all four instead.
set merged_lib $build/lvt_ss_merged.lib
set merged ""
foreach lib $cell_libs {
  set channel [open $lib rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $lib]} { set text [zlib gunzip $text] }
  set last [string last "\}" $text]
  if {$merged eq ""} {
    set merged [string range $text 0 [expr {$last - 1}]]
  } else {
    regexp -indices {\n\s*cell\s*\(} $text first
    append merged [string range $text [lindex $first 0] [expr {$last - 1}]]
  }
}
set channel [open $merged_lib w]
puts $channel "$merged\n\}"
close $channel
set liberty_args [list -liberty $merged_lib]

# DFFHQx4 and the reset flops have no scan twin. Scan flops and clock gates
# come only from the flow.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFASRHQN* *ASYNC*} {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Macros are black boxes from their own Liberty
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# =============================================================================
# Elaboration
# =============================================================================

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# =============================================================================
# Generic synthesis, flattened
# =============================================================================

# Booth multipliers, and Kogge-Stone carry chains in place of ripple adders
synth -top $design -flatten -booth -run :fine
opt -full
synth -top $design -flatten -noabc -run fine:check \
  -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v

# Registers take the names of the RTL signals that they hold
yosys rename -wire {t:$_*DFF*}

# =============================================================================
# Clock gates
# =============================================================================

# SE is tied low here and moved to scan_en when the flops are replaced
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# =============================================================================
# Technology mapping
# =============================================================================

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# =============================================================================
# Checks and reports
# =============================================================================

tee -o $build/reports/1_synth.check.txt check -assert -mapped
foreach macro $::env(MACROS) {
  lappend liberty_args -liberty $lib_dir/$macro.lib
}
tee -o $build/reports/1_synth.stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
