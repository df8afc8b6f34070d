yosys -import

set out $::env(OUT)
file mkdir $out/lib

# liberty, uncompressed for abc
set cell_libs {}
foreach lib $::env(SS_LIBS) {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gunzip -c $lib > $out/lib/$name
        set lib $out/lib/$name
    }
    lappend cell_libs $lib
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(SRAM_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set seq_lib [lsearch -inline $cell_libs *SEQ_LVT_SS*]

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $pattern }

# elaborate
read_slang -j $::env(THREADS) --keep-hierarchy --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# Register arrays become flops before the generic script, whose memory pass would widen pairs of small
# arrays into one (opt_mem_widen) and give one writer's queue flops another writer's names. These are the
# memory pass's steps without that one, and with memory_share kept from widening as well.
yosys proc
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share -nowiden
memory_collect
memory_map
opt_clean

# generic synthesis, carries by a Han-Carlson prefix
# Han-Carlson needs 7 levels on a 64-bit carry against 11 for the generic Brent-Kung map.
synth -top $::env(TOP) -noabc -extra-map +/choices/han-carlson.v
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# map for delay
set liberty_args {}
foreach lib $cell_libs {
    if {[regexp {_([A-Z]+)_SS_} [file tail $lib] -> flavour] && $flavour in $::env(ABC_VT)} {
        lappend liberty_args -liberty $lib
    }
}
set abc_script "+strash;dch,-f;map,{D};topo;buffer,-p;upsize,{D};dnsize,{D};stime,-p"
abc -D $::env(ABC_DELAY_PS) -script $abc_script {*}$liberty_args {*}$dont_use
opt_clean -purge

# constants and feedthroughs
setundef -zero
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
splitnets
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# counts by unit, then flat
tee -q -o $out/synth_units.json stat -json {*}$liberty_args
flatten
tee -q -o $out/synth_scopes.txt dump {t:$scopeinfo}
delete {t:$scopeinfo}
opt_clean -purge
check -assert
tee -q -o $out/synth_flat.json stat -json {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
