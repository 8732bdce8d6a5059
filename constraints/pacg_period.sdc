# CORE PERIOD
# In ps. The 1.2 GHz grade's constraints set it before they read the shared files, and every
# other reader gets the 1.125 GHz period.
if {![info exists ::core_period]} {
    set ::core_period 889
}
