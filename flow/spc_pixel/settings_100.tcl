# Pixel partition settings of the 100 MHz grade

# Floorplan
# Seven rows more than the product hold the column-inhibit register, the frame's
# copies of the words and the repair of the shorter period at 50% utilization.
set die_height 212.16
