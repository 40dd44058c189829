s/bank_read\[b\] = read_go \&\& /bank_read[b] = read_go \&\& lookup_inside \&\& /
