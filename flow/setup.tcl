# Libraries, corners and parasitics, read by every stage

source flow/settings.tcl
set_thread_count $::env(THREADS)

# corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) $::env(SLOW_MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
