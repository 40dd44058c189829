s/tag_valid <= 8'd0;/tag_valid <= tag_valid;/
