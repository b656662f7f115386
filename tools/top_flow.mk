# Top level settings that name the layout tool's own options.

# The tree builder spends skew on setup slack unless -max_skew bounds it. The
# buffers and the root buffer come from set_cts_config in the tree hook.
TOP_CTS_ARGS = -max_skew 30

# the layout tool's own settings, kept in the database from the clock tree on
export TOP_TOOL_SETTINGS = $(CURDIR)/tools/top_settings.tcl
