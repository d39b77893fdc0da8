# the page request output takes the newest fault of the queue first
s/^  assign prq_tag = queue\[queue_head\];$/  assign prq_tag = queue[queue_tail - 4'd1];/
s/^        queue_head <= queue_head + 4'd1;$/        queue_tail <= queue_tail - 4'd1;/
