# copied from constraints/je_top_shift.sdc by make handoff REVISION=screen-flag, do not edit
set sdc_mode shift
source [file join [file dirname [info script]] je_top.sdc]
