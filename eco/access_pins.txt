u_grant/u_track_replay/_0829_/B
u_tracker/g_entry\[23\].entry_set\[9\]$_DFF_P_/SE
u_intake1/g_entry\[0\].data\[34\]$_DFF_P_/SI
