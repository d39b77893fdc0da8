# the second flush of an ABORT is taken whenever write_busy shows, its own flush's pending state included
s/(stream_state\[i\] == ST_ABORTING) & reflush_armed\[i\] & /(stream_state[i] == ST_ABORTING) \& /
