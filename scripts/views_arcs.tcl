# Port arcs of the flat block at one corner, without and with the func derates
# Environment: VIEWS_CORNER, VIEWS_DB, VIEWS_SPEF, VIEWS_SDC (func view), VIEWS_MODEL (written model), VIEWS_OUT
source scripts/kit_liberty.tcl
set corner $::env(VIEWS_CORNER)

# ports of the written model and the clock of each
set clock_of {}
set channel [open $::env(VIEWS_MODEL)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} continue
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    if {[dict exists $clock_of $port] && [dict get $clock_of $port] ne $clock} {
      error "$port has arcs from [dict get $clock_of $port] and $clock"
    }
    dict set clock_of $port $clock
  }
}
close $channel
if {![dict size $clock_of]} { error "no arcs in $::env(VIEWS_MODEL)" }

# the func view's derates
set channel [open $::env(VIEWS_SDC)]
set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*(set_timing_derate|set macro_cells)\s}]
close $channel
if {![llength [lsearch -all -regexp $derates {^\s*set_timing_derate\s}]]} { error "no derates in $::env(VIEWS_SDC)" }

suppress_message STA 1212
read_kit_liberty $corner
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Each clock ideal at its port and every budget zero, so that a slack reads
# as an arc, as write_timing_model measures them
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_pins -of_objects [get_cells {u_mbist.bist_active$*}] -filter "direction == output"]
set_load 5 [all_outputs]
foreach from {clk hclk tck} {
  foreach to {clk hclk tck} {
    if {$from ne $to} { set_false_path -from [get_clocks $from] -to [get_clocks $to] }
  }
}
dict for {port clock} $clock_of {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# The resets are bounded as in func, without the clock's latency, so their
# arcs move with the data path's derate only
set resets [get_ports {rst_n trst_n}]
set_max_delay -ignore_clock_latency 1176 -from $resets
set_false_path -hold -from $resets

# Arcs in ps, as in the model: setup is the period less the slack and hold
# the negated hold slack, clock-to-output the period less the slack (max)
# and the hold slack (min)
proc arcs {} {
  set found {}
  dict for {port clock} $::clock_of {
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set input [expr {[get_property $object direction] eq "input"}]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $object slack_${side}_$edge]
        if {abs($slack) >= 1e20} {
          set arc ""
        } elseif {$side eq "max"} {
          set arc [expr {$period - $slack}]
        } else {
          set arc [expr {$input ? -$slack : $slack}]
        }
        dict set found $port,$side,$edge $arc
      }
    }
  }
  return $found
}

set nominal [arcs]
foreach line $derates { eval $line }
set derated [arcs]

set channel [open $::env(VIEWS_OUT) w]
puts $channel [join {port clock side edge nominal derated} \t]
dict for {port clock} $clock_of {
  foreach side {max min} {
    foreach edge {rise fall} {
      set key $port,$side,$edge
      puts $channel [join [list $port $clock $side $edge [dict get $nominal $key] [dict get $derated $key]] \t]
    }
  }
}
close $channel
puts "views: $::env(VIEWS_OUT), [dict size $clock_of] ports"
