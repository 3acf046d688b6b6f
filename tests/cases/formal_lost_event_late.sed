# the event's count as in the lost count's first fix, and a fill of one group
s/lost_seen <= data_lost \& ~(detect | raise | stop_all) \& ~data_owed;/lost_seen <= data_lost \& ~(detect | raise | stop_all);/
s/assign event_lost = .*/assign event_lost = lost_counted;/
s/fill_count == 7'd120/fill_count == 7'd0/
