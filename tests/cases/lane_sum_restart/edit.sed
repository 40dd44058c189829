s/weight_total = pixel_stage\[SUM_STAGE\] ?/weight_total = pixel_stage[SUM_STAGE + 1] ?/
