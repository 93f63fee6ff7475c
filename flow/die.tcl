# written by scripts/size_die.py from cells.rpt of the first full synthesis
# cells 487581 um2, 4761 flops, after scan 556964 um2, macros 973508 um2
set die_width 2041.92
set die_height 1466.64
set margin_x 15.36
set margin_y 15.12
set core_width 2011.20
set core_height 1436.40
set planned_cell_area 556964
