yosys -import
source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)

# LIBRARIES
set libs {}
foreach vt $synth_vts { lappend libs {*}[dict get $ss_libs $vt] }
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# ELABORATION
# The slices are hardened blocks, so they stay black boxes here.
read_slang -D SYNTHESIS --top pcc_top --keep-hierarchy --ignore-assertions --blackboxed-module pcc_slice \
  {*}$::env(RTL_FILES)
hierarchy -check -top pcc_top

# The front end leaves the slice's genvars on the black-box cells as parameters, which no netlist
# reader downstream accepts, so they are removed.
set dump [tee -q -s result.string dump t:pcc_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:pcc_slice
}

# COARSE
synth -top pcc_top -flatten -run :fine

# ADDERS
# The readout's adder tree and squares miss the clock as ripple carries, so carries take a
# parallel prefix.
techmap -map +/techmap.v -map +/choices/$prefix_adder.v
synth -top pcc_top -run fine:check {*}$synth_args

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex [dict get $ss_libs $flop_vt] end] {*}$dont_use_args
opt

# LOGIC
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set script_args {}
if {$abc_script ne ""} { set script_args [list -script $abc_script] }
abc -D $clock_period_ps {*}$lib_args {*}$dont_use_args -constr $out/abc.constr {*}$script_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# REPORTS
tee -q -o $out/reports/1_synth_area.txt stat -top pcc_top {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
