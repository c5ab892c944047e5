# LAYOUT
# Standalone scripts of the top's back end run in the layout tool with its own thread count.
TOP_BACK_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(TOP_BACK_THREADS)

# CLOCK TREE
# The layout tool's tree builder spends skew on timing unless it is bounded, and a bound of 25 ps keeps the port
# registers inside sign-off's window around the mean arrival.
TOP_CTS_TOOL_ARGS = -max_skew 25
