set_thread_count $::env(THREADS)
set build $::env(BUILD)

# libraries
# the SRAMs have a typical view only, which stands at both corners
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

