# Scan shift mode of the first ECO

source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] eco1_clamp.sdc]
