# Functional mode of the first ECO

source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] eco1_clamp.sdc]
