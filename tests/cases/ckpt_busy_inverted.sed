# checkpoint busy with its three access terms inverted
s/^  assign busy = count_write_valid | fault_write_valid | count_read_valid | /  assign busy = ~(count_write_valid | fault_write_valid | count_read_valid) | /
