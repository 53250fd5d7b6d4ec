yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
file mkdir $out/reports

# cell libraries
# synthesis maps to LVT and RVT only; SLVT is left to timing repair
set cell_libraries [glob $kit/lib/asap7sc7p5t_*_L_SS.lib $kit/lib/asap7sc7p5t_*_R_SS.lib]
set sequential_library $kit/lib/asap7sc7p5t_SEQ_L_SS.lib
foreach library $cell_libraries {
    read_liberty -lib -ignore_miss_dir $library
}
read_liberty -lib -ignore_miss_dir $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which is swapped for SDFH after floorplan
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# elaboration
# hardened partitions come in as black boxes with their ports only
foreach file [split $::env(BLACKBOXES)] {
    read_verilog -lib $file
}
set slang_args [list --top $top --keep-hierarchy --ignore-assertions --allow-use-before-declare -D SYNTHESIS]
read_slang {*}$slang_args {*}[split $::env(RTL_FILES)]
setattr -unset init
hierarchy -check -top $top

# coarse synthesis, keeping large modules
synth -top $top -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(KEEP_COST)
synth -top $top -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# registers keep the names of their RTL signals
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $sequential_library {*}$dont_use_args
opt

# gate mapping at the slow corner, for the core period
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach library $cell_libraries {
    lappend liberty_args -liberty $library
}
abc -script flow/lib/abc.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $::env(ABC_PERIOD)

# one flat netlist, so instance names read the same in every tool
setattr -mod -unset keep_hierarchy
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# checks and reports
tee -o $out/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach library $cell_libraries {
    lappend stat_args -liberty $library
}
tee -o $out/reports/synth_stat.txt stat -top $top {*}$stat_args -liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
