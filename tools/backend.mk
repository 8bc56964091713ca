# The tree builder spends skew on timing unless a bound is given. The bound
# leaves room within the specification's 80 ps for the skew that routing adds.
export CTS_ARGS = -max_skew 50

# Hold repair otherwise pads ends that already meet its margin, which took over a
# thousand cells at the route stage. With this option it mends only the ends that
# miss the margin.
export HOLD_REPAIR_ARGS = -hold_missed_only
