source [file join [file dirname [info script]] pnr_hooks.tcl]
source $::env(FLOW_SCRIPT)
