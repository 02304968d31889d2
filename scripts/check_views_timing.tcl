# Port timing of the block: as one instance in a top level from its LEF and
# Liberty models (CHECK_VIEW=pair, the late model for max and the early one
# for min; late or early, one model alone), or flat from its netlist and SPEF
# (CHECK_VIEW=flat), which then compares them
# Environment: CHECK_VIEW, CHECK_CORNER, CHECK_VIEWS (folder), CHECK_WORK
source scripts/kit_liberty.tcl
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)

# A model may differ from the flat block by this much on any arc (ps)
set tolerance 2.0

suppress_message STA 1212
if {$view ne "flat"} {
  # wrapper from the block's port declarations
  set declarations {}
  set channel [open $views/punakha_iwb.v]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations $direction [string trim $range] $name
    } elseif {[llength $declarations] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $channel
  set names [lmap {direction range name} $declarations { set name }]
  set top [open $work/top.v w]
  puts $top "module punakha_iwb_top ([join $names {, }]);"
  foreach {direction range name} $declarations { puts $top "  $direction $range $name;" }
  puts $top "  punakha_iwb u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $top "endmodule"
  close $top

  read_lef [lindex [kit_lefs] 0]
  read_lef $views/punakha_iwb.lef
  if {$view eq "pair"} {
    read_liberty -max $views/punakha_iwb_${corner}_late.lib
    read_liberty -min $views/punakha_iwb_${corner}_early.lib
  } else {
    read_liberty $views/punakha_iwb_${corner}_$view.lib
  }
  read_verilog $work/top.v
  link_design punakha_iwb_top
} else {
  foreach lef [kit_lefs] { read_lef $lef }
  read_kit_liberty $corner
  read_verilog $views/punakha_iwb.v
  link_design punakha_iwb
  read_spef $views/punakha_iwb_$corner.spef
}

# Each clock ideal at its port and every budget zero, so that a slack reads
# as an arc. Paths between clocks are left out: inside the block they are
# bounded crossings, not port arcs.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 5 [all_outputs]
foreach from {clk hclk tck} {
  foreach to {clk hclk tck} {
    if {$from ne $to} { set_false_path -from [get_clocks $from] -to [get_clocks $to] }
  }
}
if {$view eq "flat"} {
  # BIST-active register low, as the func SDC holds it
  set_case_analysis 1 [get_pins -of_objects [get_cells {u_mbist.bist_active$*}] -filter "direction == output"]
}

# port groups by interface, each with its clock
set groups {
  pcie_in  clk  {pcie_wr_valid pcie_wr_sop pcie_wr_eop pcie_wr_addr[*] pcie_wr_data[*] pcie_wr_be[*] pcie_wr_rid[*] pcie_wr_ro}
  pcie_out clk  {pcie_wr_ready}
  axi_in   clk  {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}
  axi_out  clk  {axi_aw* axi_w* axi_bready}
  ahb_in   hclk {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  ahb_out  hclk {ahb_hreadyout ahb_hrdata[*] ahb_hresp}
  tap_in   tck  {tap_tms tap_tdi}
  tap_out  tck  {tap_tdo}
  scan_in  clk  {scan_in[*]}
  scan_out clk  {scan_out[*]}
}
set members {}
foreach {group clock patterns} $groups {
  set direction [expr {[string match *_in $group] ? "input" : "output"}]
  set ports [get_ports -filter "direction == $direction" $patterns]
  dict set members $group [lmap port $ports { get_full_name $port }]
  dict set periods $group [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# Arcs in ps. An input's setup arc is the period less its slack and its hold
# arc the negated hold slack. An output's clock-to-output is the period less
# its slack (max) and its hold slack (min). A port with no path gets none.
proc arcs {} {
  set found {}
  dict for {group ports} $::members {
    set period [dict get $::periods $group]
    foreach port $ports {
      set late [get_property [get_ports $port] slack_max]
      set early [get_property [get_ports $port] slack_min]
      # OpenSTA gives a port that reaches nothing a slack of 0, not infinity
      if {$late == 0.0 && $early == 0.0} {
        set late 1e30
        set early 1e30
      }
      set arc_max [expr {abs($late) < 1e20 ? $period - $late : ""}]
      if {abs($early) >= 1e20} {
        set arc_min ""
      } else {
        set arc_min [expr {[string match *_in $group] ? -$early : $early}]
      }
      dict set found $port [list $group $arc_max $arc_min]
    }
  }
  return $found
}

proc save {arcs file} {
  set channel [open $file w]
  dict for {port values} $arcs { puts $channel [join [list $port {*}$values] \t] }
  close $channel
}

if {$view ne "flat"} {
  set model [arcs]
  save $model $work/arcs_${view}_$corner.tsv
  if {$view eq "pair"} exit

  # Every input with an arc has a capacitance. The unread inputs have none.
  set library [get_name [lindex [get_libs punakha_iwb_${corner}_$view] 0]]
  set none {}
  set unread 0
  set values {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set pin [get_lib_pins $library/punakha_iwb/$name]
    set capacitance [expr {[llength $pin] ? [get_property $pin capacitance] : 0.0}]
    if {$capacitance > 0.0} {
      lappend values $capacitance
    } elseif {[dict exists $model $name] && [join [lrange [dict get $model $name] 1 2] ""] ne ""} {
      lappend none $name
    } else {
      incr unread
    }
  }
  if {[llength $none] || ![llength $values]} {
    puts "FAIL capacitance_${view}_$corner: [llength $none] timed inputs without a capacitance: [lrange $none 0 4]"
  } else {
    puts [format "PASS capacitance_%s_%s: %d inputs, %.2f to %.2f fF; %d unread inputs without" $view $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $unread]
  }
  exit
}

# Flat with the func SDC's derates, as sign-off times the block
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells
set signoff [arcs]
save $signoff $work/arcs_signoff_$corner.tsv

proc read_arcs {file} {
  set arcs {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port group arc_max arc_min
    dict set arcs $port [list $group $arc_max $arc_min]
  }
  close $channel
  return $arcs
}

# Models against the flat block. sides: which arcs count, max or min per
# direction. Returns {faults compared largest}. The pair's figures also go
# into ::worst(view,group,arc).
proc compare {model name sides} {
  set faults {}
  set compared 0
  set largest 0.0
  dict for {group ports} $::members {
    set direction [expr {[string match *_in $group] ? "in" : "out"}]
    foreach port $ports {
      lassign [dict get $::signoff $port] - flat_max flat_min
      lassign [expr {[dict exists $model $port] ? [dict get $model $port] : {- {} {}}}] - model_max model_min
      foreach side [dict get $sides $direction] {
        set measured [set flat_$side]
        set modelled [set model_$side]
        if {$measured eq "" && $modelled eq ""} continue
        incr compared
        if {$measured eq "" || $modelled eq ""} {
          lappend faults "$port $side: flat '$measured', model '$modelled'"
          continue
        }
        set gap [expr {abs($modelled - $measured)}]
        set largest [expr {max($largest, $gap)}]
        if {$gap > $::tolerance} { lappend faults [format "%s %s: model %.1f, flat %.1f ps" $port $side $modelled $measured] }
        if {$name ne "pair"} continue
        foreach {label value} [list model $modelled signoff $measured] {
          set key $label,$group,$side
          set keep [expr {$direction eq "out" && $side eq "min" ? "min" : "max"}]
          if {![info exists ::worst($key)]} { set ::worst($key) $value }
          set ::worst($key) [tcl::mathfunc::$keep $::worst($key) $value]
        }
      }
    }
  }
  return [list $faults $compared $largest]
}

proc verdict {name corner text result} {
  lassign $result faults compared largest
  if {[llength $faults]} {
    puts "FAIL ${name}_$corner: [llength $faults] of $compared arcs off $text by more than $::tolerance ps: [join [lrange $faults 0 4] {; }]"
  } else {
    puts [format "PASS %s_%s: %d arcs within %.2f ps of %s" $name $corner $compared $largest $text]
  }
}

# The pair as a top level reads it, then each model alone. A top that reads
# one model only takes setup and hold from it, so the early model's setup and
# the late model's hold, which the pair never uses, are held to sign-off too.
set against [compare [read_arcs $work/arcs_pair_$corner.tsv] pair {in {max min} out {max min}}]
set late_alone [compare [read_arcs $work/arcs_late_$corner.tsv] late {in {min} out {}}]
set early_alone [compare [read_arcs $work/arcs_early_$corner.tsv] early {in {max} out {}}]
set single [list [concat [lindex $late_alone 0] [lindex $early_alone 0]] \
  [expr {[lindex $late_alone 1] + [lindex $early_alone 1]}] [expr {max([lindex $late_alone 2], [lindex $early_alone 2])}]]

puts [format "%-9s %5s  %-15s %-15s %-15s %-15s" group ports "setup" "hold" "clock-out max" "clock-out min"]
puts [format "%-9s %5s  %-15s %-15s %-15s %-15s" "" "" "model/signoff" "model/signoff" "model/signoff" "model/signoff"]
dict for {group ports} $members {
  set cells {}
  foreach {direction side} {in max in min out max out min} {
    if {![string match *_$direction $group]} {
      lappend cells "-"
      continue
    }
    set shown {}
    foreach label {model signoff} {
      lappend shown [expr {[info exists worst($label,$group,$side)] ? [format %.1f $worst($label,$group,$side)] : "none"}]
    }
    lappend cells [join $shown /]
  }
  puts [format "%-9s %5d  %-15s %-15s %-15s %-15s" $group [llength $ports] {*}$cells]
}
verdict arcs $corner "the flat block as signed off, late model for max and early for min" $against
verdict single $corner "the flat block as signed off, early model's setup and late model's hold each read alone" $single
