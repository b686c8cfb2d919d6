# Placement rows

# Cut the rows a little clear of every macro, so the SRAM pin rows stay
# reachable and no row is left between the backs of two pairs
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
