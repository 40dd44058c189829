s/\.enable(in_valid),/.enable(input_inside),/
