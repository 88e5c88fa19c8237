# Hand-off views of the final database, one kind a session (VIEW_STEP)
source flow/prs/setup.tcl
set build $::env(BUILD_DIR)
set final $build/$::env(FINAL_STAGE)
set views $build/views
set step $::env(VIEW_STEP)
file mkdir $views

# VIEW_THREADS caps the threads where the machine is shared.
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : $threads}]

set lib_dir $platform_dir/lib/NLDM

# Liberty of one kit corner, the macros' typical views included
proc read_corner_libs {corner} {
  global lib_dir vt_flavours macro_masters corner_libs
  set kit_corner [dict get $corner_libs $corner]
  foreach flavour $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty $lib_dir/asap7sc7p5t_${name}_${flavour}VT_${kit_corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${kit_corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# The final SPEF comes from the one extraction rule set that the kit has,
# so it serves every corner as it is.
proc read_final {sdc} {
  global final
  read_db $final.odb
  read_spef $final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
}

switch $step {
  physical {
    read_db $final.odb

    # abstract: every layer that the block uses is blocked over its outline
    write_abstract_lef -bloat_occupied_layers $views/prs.abstract.lef

    # Implant layers are no routing obstruction, so only M1 to M9 stay. The
    # supply pins are the bump landing areas on M9, as the database has them.
    set stream [open $views/prs.abstract.lef]
    set abstract [read $stream]
    close $stream
    regsub -all {    LAYER [LRS]+VT[NP] ;\n     RECT [^\n]*\n} $abstract "" abstract
    foreach net_name {VDD VSS} {
      if {![regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $abstract -> pin]
          || [regexp {LAYER (?!M9 )} $pin]} {
        error "views: the abstract has no $net_name pin on M9 alone"
      }
    }
    set stream [open $views/prs.lef w]
    puts -nonewline $stream $abstract
    close $stream
    file delete $views/prs.abstract.lef

    # netlists: with every cell and the supply pins, and without the
    # physical-only cells (taps and fill)
    write_verilog -include_pwr_gnd $views/prs_physical.v
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match CORE_* [$master getType]] && [$master getType] ne "CORE"} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/prs.v
  }

  liberty {
    # One corner a session: with several corners loaded the fast view gets
    # the slow clock-to-output. The SDC leaves the port drivers out, since
    # write_timing_model would count their delay into every arc.
    set corner $::env(VIEW_CORNER)
    read_corner_libs $corner
    set ::prs_views 1
    read_final constraints/prs_func.sdc
    write_timing_model -library_name prs_$corner $views/prs_$corner.lib
  }

  sdc {
    # Each mode's constraints as sign-off reads them, written out with the
    # reference pins of the port budgets resolved on this database
    set mode $::env(VIEW_MODE)
    read_corner_libs $setup_corner
    read_final constraints/prs_$mode.sdc
    write_sdc -no_timestamp $views/prs_$mode.sdc
  }

  default {
    error "views: unknown VIEW_STEP $step"
  }
}
