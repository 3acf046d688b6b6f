# file: rtl/despreader.v
# run: +test=frames +seed=3
# expect: despreader: first bin of a window
# window 1 placed 22 groups after window 0 in place of 64, so its first bin follows window 0's tracking output within the loop's six cycles
s/assign window_near = pos_near - 11'sd64;/assign window_near = pos_near - 11'sd22;/
