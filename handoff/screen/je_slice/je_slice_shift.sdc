# copied from constraints/je_slice_shift.sdc by make handoff REVISION=screen, do not edit
set sdc_mode shift
source [file join [file dirname [info script]] je_slice.sdc]
