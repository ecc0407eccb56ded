# -----------------------------------------------------------------------------
# swapped.sed
# Second links of the two chains exchanged
# -----------------------------------------------------------------------------
s/\.SI(link_0a)/.SI(link_swap)/
s/\.SI(link_1a)/.SI(link_0a)/
s/\.SI(link_swap)/.SI(link_1a)/
