s/\.enable(|inside_stage\[SUM_STAGE +: LANE_CYCLES\]),/.enable(|inside_stage[SUM_STAGE +: LANE_CYCLES - 1]),/
