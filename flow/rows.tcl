# Rows around the macros

# Keep a ring clear round every macro for pin access and the macro grid's vias
cut_rows -halo_width_x 4.8 -halo_width_y 7.56
