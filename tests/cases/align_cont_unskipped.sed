# the aligner takes a continuing chunk's first source line as its line 0, not the carried one
s/^      src_index <= {5'd0, info_cont && (info_src_last != 6'd0)};$/      src_index <= 6'd0;/
