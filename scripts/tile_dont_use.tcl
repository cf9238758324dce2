set_dont_use $::env(DONT_USE_CELLS)
