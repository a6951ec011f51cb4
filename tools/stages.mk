# Options of the place-and-route tool's own for the stages after placement
# Without a bound the tree builder spends skew on timing. The bound itself,
# in ps, is a setting of each level (CTS_MAX_SKEW).
POST_PLACE_TOOLS = CTS_SKEW_OPTION=-max_skew
