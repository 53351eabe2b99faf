s/peak_event\[path\] && (peak_count\[path\] != 16'hFFFF)/peak_event[path]/
