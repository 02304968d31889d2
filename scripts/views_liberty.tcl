# write_timing_model's model of the routed block at one corner, func mode, which
# leaves out the derates (scripts/views_derate.py adds them)
# Environment: VIEWS_CORNER (SS, TT or FF), VIEWS_DB, VIEWS_SPEF, VIEWS_SDC (func view), VIEWS_WORK, VIEWS_OUT
source scripts/kit_liberty.tcl
set corner $::env(VIEWS_CORNER)

# write_timing_model adds the clock port's driving cell to every arc, so the
# model is written from the func view without its set_driving_cell
set channel [open $::env(VIEWS_SDC)]
set lines [split [read $channel] \n]
close $channel
set drivers [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $drivers] != 1} { error "$::env(VIEWS_SDC) has [llength $drivers] set_driving_cell lines, not 1" }
set model_sdc $::env(VIEWS_WORK)/func_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lreplace $lines [lindex $drivers 0] [lindex $drivers 0]] \n]
close $channel

# One corner in the session: with several, every model takes the slow
# corner's clock-to-output
suppress_message STA 1212
read_kit_liberty $corner
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $model_sdc

write_timing_model -library_name punakha_iwb_$corner -cell_name punakha_iwb $::env(VIEWS_OUT)
puts "views: $::env(VIEWS_OUT)"
