s/\.enable(cfg_valid),/.enable(1'b1),/
