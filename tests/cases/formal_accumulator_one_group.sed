# symbols of one bin group, so that an accumulation completes within a few cycles
s/7'd123/7'd0/g
