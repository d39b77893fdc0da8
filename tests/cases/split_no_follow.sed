# the next chunk of a stream is never formed at once
s/^  assign next_take = (phase == SPLIT_NEXT) & followable\[stream_index\] & ~void_any;$/  assign next_take = 1'b0;/
