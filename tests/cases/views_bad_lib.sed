s/pin("hist_ready")/pin("hist_ready_lost")/
