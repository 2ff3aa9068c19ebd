# Cells and flops per module, synthesized without flattening, for sizing.
yosys -import

set libs $::env(STAT_LIBS)
foreach lib $libs {
  read_liberty -lib $lib
}
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -check -top sounder
synth -top sounder -run :fine
synth -top sounder -run fine:check -noabc
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean
tee -o $::env(STAT_REPORT) stat -top sounder {*}$liberty_args
