s/tag_valid\[b\] <= 1'b0;/tag_valid[b] <= tag_valid[b];/
