# The kit has no tap or end cap cells. Rows stop a site column and a row short of each macro, which keeps cells
# off the macro edges and clear of their pins. Segments narrower than 55 um go too: these are the pin gap and the
# middle gap, which are routing channels and would otherwise want a strap pair of their own in the grid.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78 -row_min_width 55
