lane_lap_bit.patch
