# file: rtl/despreader.v
# run: +test=frames +seed=3
# expect: despreader: window offset changed inside a window
# the rotation moves by one sample when a window turns to its tracking step
s/tracking <= next_tracking;/tracking <= next_tracking; rot <= rot + {1'b0, next_tracking};/
