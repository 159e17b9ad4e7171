# the hold repair's delay cells swapped ahead of every other cell
set swap_delay_cells_first 1
