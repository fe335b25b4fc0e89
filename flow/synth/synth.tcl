yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

# LIBERTY
# Mapping is done at the slow corner. The logic may use every Vt in SYNTH_VT, the first of them
# gives the flops and ties, and the RVT clock gate is read only because the RTL instantiates it.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_tag {LVT L SLVT SL RVT R}
set first_vt [lindex $::env(SYNTH_VT) 0]
set first_tag [dict get $vt_tag $first_vt]

# ABC drops a library of only inverters and buffers when it comes first in a merge, and then
# maps with no inverter of that Vt at all, so the simple gates are always read first.
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend logic_libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend logic_libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend logic_libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend logic_libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $nldm/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib
set gate_lib $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib]

set all_libs [lsort -unique [concat $logic_libs $flop_lib $gate_lib $macro_libs]]
foreach lib $all_libs {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $top --threads $::env(THREADS) --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# ASYNCHRONOUS CLEARS
# No scan flop has an asynchronous clear, so only the reset synchronizers may hold such flops.
select -assert-none {t:$adff} {t:$adffe} %u {t:$dffsr} %u {t:$dffsre} %u {t:$aldff} %u {t:$aldffe} %u {esu_reset_sync$*/*} %d

# HIERARCHY
# Modules above SYNTH_KEEP_COST gate equivalents stay whole, so that ABC sees blocks of a useful
# size and their cells keep the module path. Smaller ones are flattened into their parent.
synth -top $top -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(SYNTH_KEEP_COST)
synth -top $top -flatten -run coarse:fine

# GENERIC GATES
set generic_args {}
if {!$::env(SYNTH_GENERIC_ABC)} {
  lappend generic_args -noabc
}
synth -top $top -run fine:check {*}$generic_args
if {$::env(SYNTH_ADDER_MAP)} {
  extract_fa
  techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_adders_${first_tag}.v
  techmap
  opt -fast -purge
}

# REGISTER NAMES
# Each flop is named after the register bit it holds before mapping, because the scan flop
# has only QN and its output net then no longer carries the register's name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
# Only DFFHQNx1 is offered, and it becomes SDFHx1 right after. The asynchronous clear flop
# is for the reset synchronizers alone, and the report below lists where it went.
set flop_dont_use {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*}
set dont_use_args {}
foreach cell $flop_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
techmap -map [file dirname [info script]]/scan_flops.v
opt -purge

# LOGIC
# The kit's weak cells (xp and x1p sizes) stay out, as in the platform.
set abc_dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $channel "set_load $::env(SYNTH_ABC_LOAD)"
close $channel
set abc_args [list -constr $constraints -D $::env(SYNTH_PERIOD)]
if {$::env(SYNTH_ABC_SCRIPT) ne ""} {
  lappend abc_args -script $::env(SYNTH_ABC_SCRIPT)
}
abc {*}$abc_args {*}$abc_libs {*}$abc_dont_use
setundef -zero
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y
splitnets
opt_clean -purge

# CHECKS AND REPORTS
tee -o $reports/check.txt check -mapped -assert
set stat_libs {}
foreach lib $all_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/stat.json stat -json -top $top
tee -o $reports/stat.txt stat -top $top {*}$stat_libs
tee -o $reports/async_flops.txt select -list t:DFFASRHQNx1_ASAP7_75t_$first_tag

# BLACKBOX INSTANCES
# A hardened block is placed with the RTL's defaults, as its own netlist was built, so the
# parameter values that the front end copied onto its instances are dropped.
foreach module $::env(SYNTH_BLACKBOXES) {
  set instances [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $instances] {
    setparam -unset $name t:$module
  }
}

write_verilog -noattr -noexpr -nohex -nodec $netlist
