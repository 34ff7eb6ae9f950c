# Shared flow setup

set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/settings/$design.tcl
set_thread_count 8

# words of an environment variable that may be unset
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

# technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lef [env_list BLOCK_LEFS] {
  read_lef $lef
}

# slow corner timing views
set lib_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
foreach cell $macro_cells {
  read_liberty $lib_dir/$cell.lib
}
foreach lib [env_list BLOCK_LIBS] {
  read_liberty $lib
}

# read the netlist of the first stage, or the database of the last one
proc read_design {} {
  global design top_module
  if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
    puts "flow: reading $::env(STAGE_IN)"
    read_db $::env(STAGE_IN)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  } else {
    puts "flow: reading $::env(NETLIST)"
    read_verilog $::env(NETLIST)
    link_design $top_module
  }
  puts "flow: reading $::env(SDC_FILE)"
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# save a stage as database and DEF
proc write_stage {} {
  set base $::env(STAGE_OUT)
  file mkdir [file dirname $base]
  write_db $base.odb
  write_def $base.def
  puts "flow: wrote $base.odb and $base.def"
}

# report timing, area and design limits
proc report_stage {name} {
  set folder $::env(REPORTS_DIR)
  file mkdir $folder
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $folder/$name.setup.rpt
  report_tns > $folder/$name.summary.rpt
  report_wns >> $folder/$name.summary.rpt
  report_design_area >> $folder/$name.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $folder/$name.summary.rpt
  puts "flow: $name setup WNS [format %.1f [worst_slack -max]] ps,\
    TNS [format %.1f [total_negative_slack -max]] ps"
  report_design_area
}
