# Synthesis at the slow corner
yosys -import
source flow/$::env(LEVEL)/setup.tcl
set out $::env(OUT_DIR)
set lib_dir $platform/lib/NLDM

# Slow corner libraries
set libs {}
foreach vt $vt_list {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set primary_tag [string map {VT ""} [lindex $vt_list 0]]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib

# Cells kept out of mapping
# DFFHQx4 has no scan twin, so only DFFHQN stays open to dfflibmap for plain
# flops. DFFASRHQN serves the reset synchronisers, the only flops with an
# asynchronous reset, which stay out of the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read
foreach lib [concat $libs [string map {CORNER SS} $macro_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set slang_args [list -D SYNTHESIS --no-implicit-memories --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Hierarchy
# Every instance is elaborated as a module of its own, named after its
# definition and its path.
synth -top $design -run :fine
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
flatten
opt_clean

# Generic mapping
synth -top $design -run fine: -noabc
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Clock gates on enable flops
clockgate -pos ICGx1_ASAP7_75t_$primary_tag ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L

# Hardened blocks
# Their instances keep only default parameters, which the block's views are
# built with, and the netlist reader of the later stages takes no overrides.
foreach module $blackbox_modules {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter (?:signed )?(?:real )?\\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Checks and reports
tee -o $out/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $libs [string map {CORNER SS} $macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
