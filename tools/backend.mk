# The tree builder spends skew on timing unless a bound is given. The bound
# leaves room within the specification's 80 ps for the skew that routing adds.
export CTS_ARGS = -max_skew 50
