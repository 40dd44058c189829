s/capture_data\[b\] != {32{compare_odd\[1\], compare_even\[1\]}}/((capture_data[b] ^ {32{compare_odd[1], compare_even[1]}}) \& ~(64'd1 << 37)) != 64'd0/
