# copied from constraints/je_slice_func.sdc by make handoff REVISION=screen-flag, do not edit
set sdc_mode func
source [file join [file dirname [info script]] je_slice.sdc]
