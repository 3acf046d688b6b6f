# a dump for every tested half, also while a dump runs
s/assign dump_every = tested & dump_every_half & ~dump_active;/assign dump_every = tested \& dump_every_half;/

# a fill of one group, so that listening begins within a few cycles
s/(fill_count == 7'd120)/(fill_count == 7'd0)/
