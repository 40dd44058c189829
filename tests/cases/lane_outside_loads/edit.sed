s/\.enable(|inside_stage\[/.enable(|pixel_stage[/
