# MODE
# Sign-off names the mode, func or shift, in MODE. The flow leaves it unset and reads func.
if {![info exists ::MODE]} {
  set ::MODE func
}
source [file dirname [info script]]/dqm_slice.$::MODE.sdc
