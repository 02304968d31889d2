# Power at TT of a final database from simulated net activity (scripts/power_window.sh)
# Environment: POWER_ODB, POWER_SPEF, POWER_ACTIVITY (from scripts/saif_window.py), POWER_OUT,
# POWER_MIN_SHARE (share of cell pins that must take a simulated activity, default 0.95).

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY} {
  if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}
set out $::env(POWER_OUT)
set min_share [expr {[info exists ::env(POWER_MIN_SHARE)] ? $::env(POWER_MIN_SHARE) : 0.95}]

# The kit's Liberty at TT. The register files' read data is an edge arc from
# rclk, across which the power engine carries no activity, so every pin fed
# by read data would keep zero activity whatever is set on it. As a
# combinational arc from rclk it would carry the clock's rate instead. The
# macros are read from copies whose read arc is combinational from ren_in,
# a data pin, so that those pins take the simulated activity. No power table
# changes.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  set file [open $platform/lib/NLDM/$macro.lib]
  set text [read $file]
  close $file
  set arc {related_pin : "rclk" ;(\s*)timing_type : rising_edge;}
  if {[regsub -all $arc $text {related_pin : "ren_in" ;\1timing_type : combinational;} text] != 1} {
    fail "$macro.lib has no single read arc to change"
  }
  set file [open $out/$macro.lib w]
  puts -nonewline $file $text
  close $file
  read_liberty $out/$macro.lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Net activity. Backslashes are dropped from names on both sides, since
# the simulator and the database escape brackets differently.
set file [open $::env(POWER_ACTIVITY)]
set nets_read 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] name density duty
  set activity([string map {\\ {}} $name]) [list $density $duty]
  incr nets_read
}
close $file
if {$nets_read == 0} { fail "no net in $::env(POWER_ACTIVITY)" }

# Clock ports keep the rate of their clock, which the tool will not change.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { set clock_port([get_full_name $source]) 1 }
}
set nets_set 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists activity($name)]} continue
  lassign $activity($name) density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
  set ports [get_ports -quiet -of_objects $net]
  foreach port $ports {
    if {[get_property $port direction] eq "input" && ![info exists clock_port([get_full_name $port])]} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  incr nets_set
}
puts "nets: $nets_read with activity, $nets_set of them found in the database"

# Cell groups, as the power report forms them: register files, the clock
# network (every cell with a clock on an output, clock gates among them),
# sequential cells, and the rest.
sta::worst_slack_cmd max
set cells [open $out/cells.tsv w]
puts $cells "instance\tmaster\tgroup"
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set missing [open $out/unannotated.txt w]
set pins_counted 0
array set kept {user 0 clock 0 constant 0}
array set left {}
foreach inst [get_cells *] {
  set libcell [get_property $inst liberty_cell]
  if {$libcell eq "" || $libcell eq "NULL"} continue
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set group combinational
  if {[string match fakeregfile* $master]} {
    set group macro
  } else {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} { set group clock }
    }
    if {$group ne "clock" && [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]} { set group sequential }
  }
  puts $cells "$name\t$master\t$group"
  puts $table [join [list $name $master $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]

  # The tool keeps its own activity on pins of an ungated clock tree (the
  # clock's rate) and on constants of the SDC's case analysis (none). Such a
  # pin counts when that equals the simulated activity of its net.
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins_counted
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
      incr kept(user)
      continue
    }
    set net [string map {\\ {}} [get_full_name [$pin net]]]
    if {$origin in {clock constant} && [info exists activity($net)]} {
      lassign $activity($net) simulated simulated_duty
      set simulated [expr {$simulated * 1e9}]
      if {abs($density - $simulated) <= 0.01 * $simulated + 1e3 && abs($duty - $simulated_duty) <= 0.02} {
        incr kept($origin)
        continue
      }
    }
    if {![info exists left($origin)]} { set left($origin) 0 }
    incr left($origin)
    puts $missing "[get_full_name $pin] $origin $density $duty"
  }
}
close $cells
close $table
close $missing

if {$pins_counted == 0} { fail "no cell pin in the database" }
set annotated [expr {$kept(user) + $kept(clock) + $kept(constant)}]
set share [expr {double($annotated) / $pins_counted}]
puts [format "annotated: %d of %d cell pins (%.2f%%) take the simulated activity: %d set from it, %d on clock trees\
  and %d held constant where it agrees" $annotated $pins_counted [expr {100.0 * $share}] $kept(user) $kept(clock) $kept(constant)]
set others {}
foreach origin [lsort [array names left]] { lappend others "$left($origin) $origin" }
if {[llength $others]} {
  puts "not annotated: [expr {$pins_counted - $annotated}] pins by the origin of their activity ([join $others {, }]),\
    listed in unannotated.txt"
}
if {$share < $min_share} {
  fail [format "only %.2f%% of pins annotated, under %.1f%%" [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
}

report_power -digits 6 > $out/power.txt
report_power -digits 3
puts "POWER PASS: report $out/power.txt, instances $out/instances.tsv"
