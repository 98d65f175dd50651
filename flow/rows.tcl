# ROWS
# No rows under the SRAMs or within their 20 um halos. The kit needs no taps.
cut_rows -halo_width_x 20 -halo_width_y 20
