# ----------------------------------------------------------------------------
# synth.tcl : synthesis of the top around black-box partitions
# ----------------------------------------------------------------------------

yosys -import

set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set vt        L
set cell_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]

# Cells and partitions as black boxes
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach lib $::env(PARTITION_LIBS) {
    read_liberty -lib $lib
}

# Elaboration
read_slang {*}$::env(TOP_RTL) --top duskwing
hierarchy -check -top duskwing

# Generic synthesis
synth -top duskwing -flatten -run :fine
opt -purge
synth -top duskwing -run fine:check

# Cell mapping
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $cell_libs 0] {*}$dont_use_args
opt

set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS)

# Netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
opt_clean -purge
check -assert

tee -o $::env(REPORT_DIR)/synth_stat.txt stat -liberty [lindex $cell_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
