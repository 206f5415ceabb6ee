# Platform views

foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# Keep the platform's weak and fractional drives out of every step
set_dont_use $::env(DONT_USE_CELLS)
