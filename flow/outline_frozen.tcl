# Written by flow/outline.tcl through 'make outline' from the synthesized netlists of both levels at RTL freeze.
set outline(cell_area) 6392.4844
set outline(macro_area) 25527.4880
set outline(band_area) 486.4325
set outline(utilization) 0.6300
set outline(core_w) 276.4800
set outline(core_h) 185.7600
set outline(core_llx) 2.1600
set outline(core_lly) 2.1600
set outline(core_urx) 278.6400
set outline(core_ury) 187.9200
set outline(die_w) 280.8000
set outline(die_h) 190.0800
set outline(band_h) 2.9700
set outline(boundary_y) 95.0400
set outline(partition_x) 15.5520
set outline(partition_w) 263.0880
set outline(partition_h) 92.8800
