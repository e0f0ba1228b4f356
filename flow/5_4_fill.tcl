source [file join [file dirname [info script]] common.tcl]

load_stage $results/5_3_eco.odb

# Only filler cells go in after routing: a decap cell's M1 could meet a routed wire. Each
# threshold voltage has its own implant, so each gets fillers of its own flavour.
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

save_stage 5_4_fill
