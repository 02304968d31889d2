# Static drop of the grid, rebuilt on a placed database and fed at the bumps.
# GRID_DB is the database, INSTANCE_POWER the power/instances.tsv of a sign-off
# run, GRID_OUT the folder for the reports.
source flow/settings.tcl

# settings to try, as Tcl
if {[info exists ::env(GRID_SET)]} { eval $::env(GRID_SET) }
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(GRID_OUT)
file mkdir $out

# New grid in place of the old one, from GRID_TCL if given. GRID_KEEP = 1
# analyses the grid as read.
if {![info exists ::env(GRID_KEEP)] || $::env(GRID_KEEP) != 1} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
  }
  source [expr {[info exists ::env(GRID_TCL)] ? $::env(GRID_TCL) : "flow/scripts/grid.tcl"}]
  foreach name {VDD VSS} { check_power_grid -net $name }
  write_db $out/grid.odb
}

# GRID_NETS empty: the grid alone
set nets [expr {[info exists ::env(GRID_NETS)] ? $::env(GRID_NETS) : {VDD VSS}}]
if {$nets eq ""} { exit }

# Sheet and cut resistances as the sign-off drop analysis takes them. The
# technology LEF has none, and the platform's set_layer_rc leaves out M8 and
# M9 (PSM-0021).
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# GRID_RES: layer and ohms pairs in place of the kit's, to see where the drop is taken
if {[info exists ::env(GRID_RES)]} {
  foreach {layer ohms} $::env(GRID_RES) { [$tech findLayer $layer] setResistance $ohms }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power of the workload, plus MACRO_MW on each register file
set macro_w [expr {([info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : 0) * 1e-3}]
set total 0
set file [open $::env(INSTANCE_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
  if {$inst eq "NULL"} { continue }
  if {[string match fakeregfile* $cell]} { set watts [expr {$watts + $macro_w}] }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
close $file
puts [format "instance power %.2f mW" [expr {$total * 1e3}]]

# Bumps as source points: the [power] sources of the sign-off configuration,
# each a 1.6 um square on M9
set config [split [read [open signoff/punakha_iwb.toml]] \n]
foreach name {VDD VSS} {
  set first [lsearch -glob $config "sources.$name = \\\[*"]
  set last [lsearch -start $first -exact $config "\]"]
  set points [join [lrange $config $first $last]]
  set net [$block findNet $name]
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net $name] }
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
    incr count
  }
  $pin setPlacementStatus FIRM
  puts "$name: $count sources"
  if {$count == 0} { error "no sources for $name" }
}

foreach name $nets {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
}
