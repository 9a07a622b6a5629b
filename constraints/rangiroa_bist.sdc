# BIST runs on the functional clocks with the test straps off
source [file join [file dirname [info script]] rangiroa_func.sdc]
