# ----------------------------------------------------------------
# pass_latency_fault.sed: deliberate fault for the latency simulation
# ----------------------------------------------------------------
# Feeds the pin buffer of out_data[129] (beam 4, bit 1) from the third
# feed stage instead of the fourth, so that one bit leaves a cycle early.
$!N
s/\.A([^)]*),\(\n *\.[XY](out_data\[129\]));\)/.A(\\u_sample_feed.stage[3].beam_word[4].word[1] ),\1/
P
D
