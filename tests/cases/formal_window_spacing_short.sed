s/assign window_near = pos_near - 11'sd64;/assign window_near = pos_near - 11'sd22;/
