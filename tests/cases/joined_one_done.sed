# a joined line that ends two chunks sends one chunk done
s/^      out_done_two <= out_load && out_meta.last && out_meta.ends_prev;$/      out_done_two <= 1'b0;/
