# Platform settings of every layout session, and the timer settings of the tool that runs it where the build names them
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}
