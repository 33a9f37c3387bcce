# Tightened clock limits

# An insertion limit of 1 ns, which no tree from the clk_bx pin through
# the dividers can meet, so the check must fail.
set insertion_limit {clk_bx 1.0 clk_mem 1.0 clk_out 1.0}
