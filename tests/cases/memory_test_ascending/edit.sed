s/assign descending = element == 3'd3 || element == 3'd4;/assign descending = element == 3'd4;/
s/test_address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;/test_address <= (element == 3'd3) ? 10'd1023 : 10'd0;/
