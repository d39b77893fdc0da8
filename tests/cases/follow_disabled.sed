# a following chunk is still formed after DISABLE
s/^      followable\[i\] = enabled\[i\] & (stream_state/      followable[i] = (stream_state/
