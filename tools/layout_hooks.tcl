# HOLD REPAIR
# laypnr's repair_timing -hold also pads endpoints that meet the margin narrowly, as a reserve against
# coupling and variation, for up to 0.6% of the area at each call (RSZ-9495). With no miss left after
# routing it put 1,153 delay cells into pd-07. -hold_missed_only keeps it to the ends under the margin.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
