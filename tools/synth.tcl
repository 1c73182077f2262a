lassign $argv top out threads
file mkdir $out
set_thread_count $threads

# slow corner cells
set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $cell_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# memories last, because the first library sets the units
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $macro_dir/fakeregfile_128x64.lib
if {$top eq "je_slice"} {
    read_liberty $macro_dir/fakeram_256x64.lib
    read_liberty $macro_dir/fakeregfile_64x64.lib
}

# scan flops and clock gates come only from layout and the RTL. DFFHQx4 and the
# asynchronous flop have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# register names and polarity as in the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set packages [concat rtl/je_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*_pkg.sv]] rtl/je_pkg.sv]]
set modules [lsearch -all -inline -not -glob [lsort [glob rtl/*.sv]] *_pkg.sv]
set sources [concat $packages $modules]
if {$top eq "je_top"} {
    read_rtl -top $top -blackbox je_slice $sources
} else {
    read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# instantiated clock gates stay, even where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

synthesize -stages $out/stages

# netlist, constraints and reports
write_netlist $out/$top.v
file copy -force {*}[glob constraints/${top}*.sdc] $out
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
