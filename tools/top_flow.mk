# Top level settings that name the layout tool's own options.

# The tree builder spends skew on setup slack unless -max_skew bounds it. The
# buffers and the root buffer come from set_cts_config in the tree hook.
TOP_CTS_ARGS = -max_skew 30
