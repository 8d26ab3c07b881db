# laypnr's own options in the stock flow, from the level's settings
# Each level's config.mk includes this file after its own settings.

# Clock tree
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds
# it, and -max_skew 0 asks for no skew on purpose (its message CTS-0920).
# CTS_ARGS replaces the stock options, so they are repeated here.
ifneq ($(CLOCK_SKEW_LIMIT),)
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -max_skew $(CLOCK_SKEW_LIMIT)
endif

# ECO round
# By default laypnr's hold repair also pads ends that already meet the
# margin: on the routed lane it put 245 buffers in for 28 ends, 184 of them
# after every end met the margin, which took the lane's utilization from 54%
# to 55%. The ECO round repairs the ends that miss and nothing else.
export ECO_HOLD_OPTIONS = -hold_missed_only
