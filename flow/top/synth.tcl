# ----------------------------------------------------------------------------
# synth.tcl : synthesis of the top around black-box partitions
# ----------------------------------------------------------------------------

yosys -import

set build     $::env(BUILD)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set vt        L
set cell_libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]

# Cells and partitions as black boxes
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach lib $::env(PARTITION_LIBS) {
    read_liberty -lib $lib
}

# ABC reads only the first of several Liberty files and then crashes for want
# of an inverter, so it is handed one file with the cells of all five.
set merged_lib $build/lvt_ss_merged.lib
set merged ""
foreach lib $cell_libs {
    set channel [open $lib rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $lib]} {
        set text [zlib gunzip $text]
    }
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

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --top duskwing {*}$::env(RTL)
hierarchy -check -top duskwing

# Generic synthesis
# Booth multipliers and Kogge-Stone carries, as in the partitions: with the
# stock ripple adders the monitors' window sum missed by 610 ps at placement.
# ABC runs once, on the kit's cells: its generic pass took 16 minutes here.
synth -top duskwing -flatten -booth -run :fine
opt -full
synth -top duskwing -flatten -noabc -run fine:check \
    -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v

# Registers take the names of the RTL signals that they hold
yosys rename -wire {t:$_*DFF*}

# Flop mapping
# DFFHQx4 has no scan twin.
dfflibmap -liberty [lindex $cell_libs end] -dont_use *DFFHQx4*
opt

# Gate mapping
# The stock delay script ran for over ten minutes in &fraig on this netlist,
# so it is kept without that step.
set period $::env(CLOCK_PERIOD_PS)
set abc_steps [list strash dc2 "&get -n" "&dch -f" "&nf -D $period" "&put" \
    buffer "upsize -D $period" "dnsize -D $period" "stime -p"]
set abc_script "+[string map {" " ,} [join $abc_steps {;}]]"
abc -liberty $merged_lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -D $period -script $abc_script

# Netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
opt_clean -purge
check -assert

file mkdir $build/reports
tee -o $build/reports/1_synth.stat.txt stat -liberty $merged_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
