lane_lap_bit.patch
# The same patch again, which finds its changes made and must stop the build
lane_lap_bit.patch
