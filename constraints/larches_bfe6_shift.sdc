# Larches-BFE6 scan shift mode: that of larches_bfe, with the derivative's own memory derates
set sram_derate_file larches_bfe6_sram_derates.sdc
source [file join [file dirname [info script]] larches_bfe_shift.sdc]
