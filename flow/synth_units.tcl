yosys -import
set flow_dir [file dirname [info script]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/synth.tcl
source $flow_dir/platform.tcl
set out $::env(SIZE_BUILD)
set period $::env(CLOCK_PERIOD)
set threads $::env(SIZE_THREADS)

# the same Liberty, cells and mapping as flow/synth.tcl, with every module kept apart for the count by unit
file mkdir $out/lib
set slow_libs {}
foreach source [concat [cell_libs SS $cell_vts] $macro_libs] {
    set target [file join $out lib [file tail [string map {.gz ""} $source]]]
    if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $target
    } else {
        file copy -force $source $target
    }
    lappend slow_libs $target
}
set map_libs [lsearch -all -inline $slow_libs "*_${synth_vt}VT_*"]
set seq_lib [lsearch -inline $map_libs "*_SEQ_*"]

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

read_liberty -lib -overwrite {*}$slow_libs

set params {}
foreach {name value} $::env(TOP_PARAMS) {
    lappend params -G $name=$value
}

# Each instance becomes a module of its own, named by its path, so the count needs no instance multiplier.
read_slang --threads $threads --keep-hierarchy --top $top {*}$params {*}$::env(RTL_FILES)
hierarchy -check -top $top

setattr -set keep 1 t:ICG*

synth -top $top -noabc
opt -purge

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constr [file join $out abc.constr]
set channel [open $constr w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_$synth_vt"
puts $channel "set_load 5"
close $channel
set lib_args {}
foreach lib $map_libs {
    lappend lib_args -liberty $lib
}

set abc_script "+strash;dch;map,-D,$period,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -constr $constr -script $abc_script {*}$lib_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y
opt_clean -purge

set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/units_stat.txt stat {*}$stat_args
tee -q -o $out/units_stat.json stat -json {*}$stat_args
