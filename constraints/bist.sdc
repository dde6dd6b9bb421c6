# Memory BIST mode constraints of dhp_chip
# BIST runs at speed on all four functional clocks with test_mode and scan_en low. bist_en
# reaches the logic only through its synchronizer, so no pin setting differs from functional
# mode and the functional constraints apply unchanged.
source [file join [file dirname [file normalize [info script]]] func.sdc]
