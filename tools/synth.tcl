# Synthesis of fujairah_its

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $env(THREADS)

# Read the slow corner, LVT and RVT, then the macros
foreach vt {LVT RVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Keep registers by name and polarity for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bar the platform's congested cells and the flops without a scan twin. Scan
# flops and clock gates come in later or by instance.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Read the design
read_rtl -top fujairah_its {*}$sources
link_design


# Constrain and build
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
