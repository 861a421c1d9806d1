# The stock repair after detailed placement runs without the dont-use list
set_dont_use $::env(DONT_USE_CELLS)
