# Functional constraints with a made-up clock load

source [file join [file dirname [info script]] .. .. constraints func.sdc]
source [file join [file dirname [info script]] clock_load.sdc]
