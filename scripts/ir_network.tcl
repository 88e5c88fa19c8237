# Supply networks of a routed database as SPICE, loaded as a sign-off run loaded them
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set run $::env(IR_RUN)
set out $::env(IR_OUT)
set supply_volts [expr {$::env(IR_SUPPLY_MV) / 1000.0}]
file mkdir $out

# The run's own script holds the load of every instance (the workload's
# power, with the macro figures of the specification added) and the sheet and
# cut resistance of every layer, so both are taken from there to rebuild
# exactly its network.
namespace eval ::so {}
set stream [open $run/ir/VDD.tcl]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set ::so::(watts|ohms) \[list } $line]} {
    eval $line
  }
}
close $stream
if {![info exists ::so::watts] || ![info exists ::so::ohms]} {
  error "ir_network: $run/ir/VDD.tcl gives no loads or no layer resistances"
}
foreach {layer value} $::so::ohms {
  [$tech findLayer $layer] setResistance $value
}

# The database escapes brackets in its instance names and the run does not.
# Cells that the run gave no load (taps and fill) get zero, because the
# SPICE writer stops at an instance without a power figure.
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    incr loaded
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}
if {$loaded != [dict size $::so::watts]} {
  error "ir_network: [expr {[dict size $::so::watts] - $loaded}] loaded instances of the run are not in the database"
}
puts "ir_network: $loaded instances loaded"

# The bump landing areas are the nets' only pins, so they are the sources.
# A second net in the same session stops the analysis, so there is one net
# a session (IR_NET).
set net_name $::env(IR_NET)
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net_name -voltage_file $out/$net_name.csv
write_pg_spice -net $net_name $out/$net_name.sp
