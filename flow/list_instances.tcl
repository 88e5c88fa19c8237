# Instance names of a database, one a line, without the escapes of odb
read_db $::env(INSTANCES_DB)
set out [open $::env(INSTANCES_TXT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out [string map {\\ ""} [$inst getName]]
}
close $out
