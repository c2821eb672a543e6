# Router options of the layout stages

# Clock tree
# -latency_as_skew builds the latency set on the SRAM clock pins as skew on
# their own branch. -max_skew bounds the skew that the builder may otherwise
# spend on timing. The bound is the level's CTS_MAX_SKEW, which the flow's
# make expands, so its dollar sign is doubled here.
ROUTER_CTS_ARGS = -latency_as_skew -max_skew $$(CTS_MAX_SKEW)

# Global route
# The overflow of a global route log, for the route's gate on it
ROUTER_OVERFLOW = awk -f $(TOOLS_DIR)/grt_overflow.awk
