# laypnr's own options in the stock flow, from the level's settings
# Each level's config.mk includes this file after its own settings.

# Clock tree
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds
# it. CTS_ARGS replaces the stock options, so they are repeated here.
ifneq ($(CLOCK_SKEW_LIMIT),)
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -max_skew $(CLOCK_SKEW_LIMIT)
endif
