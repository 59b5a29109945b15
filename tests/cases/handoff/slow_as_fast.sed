# Pass the lane's slow model off as its fast one, as a session with both corners loaded would.
s/^library (mci_lane_ss)/library (mci_lane_ff)/
