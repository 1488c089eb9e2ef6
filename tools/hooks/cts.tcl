# The builder takes the latency set on the macro clock pins as skew to build,
# and bounds all skew, that skew included.
set ::cts_options [list -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew]
