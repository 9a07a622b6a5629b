# BIST runs on the functional clock with the test straps off
source [file join [file dirname [info script]] corr_func.sdc]
