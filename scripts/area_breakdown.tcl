yosys -import

# INPUTS
set kit $::env(KIT)
set work $::env(BREAKDOWN_WORK)
set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libraries {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set sequential [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
lappend libraries $sequential $kit/lib/NLDM/fakeregfile_32x46.lib

foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

set files [split [string trim [exec cat $work/files.txt]] "\n"]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top dorris_iq {*}$files
hierarchy -check -top dorris_iq

# MAPPING
# As the flow maps, but with every module kept and without ABC's timing-driven buffering, so
# that each unit is counted on its own.
synth -top dorris_iq -noabc -run :fine
synth -top dorris_iq -noabc -run fine:check
opt -purge

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $sequential {*}$dont_use
opt

set liberty_arguments {}
foreach library $libraries {
  lappend liberty_arguments -liberty $library
}
abc {*}$liberty_arguments {*}$dont_use
opt_clean -purge
setundef -zero

# REPORTS
tee -o $work/stat.txt stat {*}$liberty_arguments
write_json $work/mapped.json
