# the hold window of the Vt swap narrowed to 3 ps
set swap_hold_window 3
