# a pop that arrives while the stream is ABORTING advances its queue again
s/^                 & (stream_state\[i\] != ST_ABORTING);$/                 ;/
