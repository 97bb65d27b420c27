# the router's own settings for the top, read by every stage after the design and its constraints

# Its tree builder spends skew on the data paths unless a limit bounds it, and
# that skew would land at the port registers of the levels.
set cts_options {-max_skew 20}
