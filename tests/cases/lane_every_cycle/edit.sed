s/\.enable(.*),$/.enable(1'b1),/
