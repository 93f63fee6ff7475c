set die_width 2004.96
set die_height 1440.18
set margin_x 15.36
set margin_y 15.12
set core_width 1974.24
set core_height 1409.94
set planned_cell_area 497769
