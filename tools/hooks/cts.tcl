# The builder takes the latency set on the macro clock pins as skew to build,
# and bounds all skew, that skew included.
lappend ::cts_options -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew
