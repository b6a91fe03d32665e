# Pixel partition settings of the 100 MHz grade

# Floorplan
# Five rows more than the product hold the column-inhibit register and the
# repair of the shorter period at 50% utilization.
set die_height 206.72
