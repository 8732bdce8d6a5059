# The 1.2 GHz grade: the shared constraints at a core period of 833 ps.
set ::core_period 833
source [file join [file dirname [info script]] pacg_func.sdc]
