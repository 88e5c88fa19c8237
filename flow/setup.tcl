# Common openroad setup: block settings, corners, libraries, parasitics
source flow/prs/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# liberty files of one corner
proc corner_libs {corner} {
  global lib_dir vt_flavours macro_masters
  set files {}
  foreach flavour $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      lappend files $lib_dir/asap7sc7p5t_${name}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# corners
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libs [dict get $corner_libs $corner]] {
    read_liberty -corner $corner $file
  }
}

# physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

proc read_design {odb} {
  read_db $odb
  read_sdc constraints/prs.sdc
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance; these are the extraction rules'.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  source flow/prs/layer_rc.tcl
}

proc dont_use_cells {} {
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}
