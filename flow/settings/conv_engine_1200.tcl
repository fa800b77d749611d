# conv_engine at 1.2 GHz: settings that differ from the released design's

# Clock tree
# At 833 ps the 91 ps of skew that the released tree left is 11% of the
# period. The tree is evened out again once the memories hang on it, before
# any hold repair.
set clock_balance_skew 25
