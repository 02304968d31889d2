# Plants one fault at a time in the placed database and expects each flow stop to fire.
# Run by make flow-stops-bad; the unmatched-constraint stop is shown by the Makefile's log grep.
source flow/scripts/setup.tcl
load_stage place

set caught 0

proc expect_stop {name script} {
  global caught
  if {[catch {uplevel #0 $script} message]} {
    puts "CAUGHT $name: $message"
    incr caught
  } else {
    puts "MISSED $name"
  }
}

# clean database first
if {[catch {stop_unconstrained; stop_macros; stop_supplies} message]} {
  error "a stop fires on the clean database: $message"
}
puts "PASS clean database"


# a register domain with no clock
delete_clock [get_clocks hclk]
expect_stop unconstrained_endpoint {stop_unconstrained}

# a macro moved onto its neighbour
set macro [lindex [macros] 0]
set neighbour [lindex [macros] 1]
set status [$macro getPlacementStatus]
set origin [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setLocation {*}[$neighbour getLocation]
expect_stop illegal_macro {stop_macros}
$macro setLocation {*}$origin
$macro setPlacementStatus $status

# one supply pin taken off its net
foreach inst [[ord::get_db_block] getInsts] {
  set pin [lsearch -inline -all [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $iterm : ""}
  }] "?*"]
  if {[llength $pin]} {
    [lindex $pin 0] disconnect
    break
  }
}
expect_stop unconnected_supply {stop_supplies}

puts "$caught of 3 planted faults stopped the flow"
if {$caught != 3} { error "a planted fault passed the flow's stops" }

# a constraint that names nothing, for the Makefile's grep
set_input_delay 0 -clock [get_clocks clk] [get_ports no_such_port]
