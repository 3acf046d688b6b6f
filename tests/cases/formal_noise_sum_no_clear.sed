/noise_sum <= 23'd0;/d
