yosys -import
source flow/common/asap7.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)

# LIBRARIES
set libs {}
foreach vt $synth_vts { lappend libs {*}[dict get $ss_libs $vt] }
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# ELABORATION
read_slang -D SYNTHESIS --top pcc_slice --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top pcc_slice

# The ring engines stay modules, so their cells carry the engine's name into the fences.
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {\$[^$]*ring_engine[^.$]*$} $module]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# COARSE
synth -top pcc_slice -flatten -run :fine
synth -top pcc_slice -run fine:check {*}$synth_args

# FLOP NAMES
# Flops are named after their registers for the equivalence check. Adders go to ABC as generic gates,
# with no full-adder map.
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

# ABC maps for the least delay. Given the 941 ps period as a target, it gave back speed that it cannot
# see (the banks' clock-to-output, wires, repair) and left the bank read-modify-write 300 ps short.
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
abc {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -script $abc_script

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
setattr -mod -unset keep_hierarchy
check -assert -mapped

# REPORTS
tee -q -o $out/reports/1_synth_area.txt stat -top pcc_slice {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
