s/\.enable(access_read\[b\]),/.enable(1'b1),/
